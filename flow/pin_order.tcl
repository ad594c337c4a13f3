# Committed pin order, held for both revisions
# Each group: edge, layer, first position along the edge (um), pitch (um), pins in order.
# Positions run south to north on the west and east edges and west to east on the south edge.

set pin_groups {
  {west M4 46.0 0.144 {rear_pix_tvalid rear_pix_tuser[0:32] rear_pix_tdata[0:63]}}
  {west M4 61.0 0.144 {rear_desc_tvalid rear_desc_tlast rear_desc_tdata[0:63]}}
  {west M4 71.0 0.144 {front_desc_tvalid front_desc_tlast front_desc_tdata[0:63]}}
  {west M4 81.5 0.144 {front_pix_tvalid front_pix_tuser[0:32] front_pix_tdata[0:63]}}
  {east M4 49.2 0.192 {reject_tvalid reject_tuser reject_tdata[0:31]}}
  {south M5 106.65 0.0 {clk_core}}
  {south M5 109.0 0.384 {rst_n scan_en}}
  {south M5 134.0 0.384 {scan_in[0:15]}}
  {south M5 150.0 0.384 {scan_out[0:15]}}
}
