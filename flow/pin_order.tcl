# Committed pin order, held for both revisions
# Each group: edge, layer, first position along the edge (um), pitch (um), pins in order.
# Positions run south to north on the west and east edges and west to east on the south edge.
# Rear pixels sit just north of the rear ring row, front pixels just south of
# the front ring row, the descriptors in the middle, and clk_core at the
# centre of the south edge.

source [file join [file dirname [info script]] floorplan_plan.tcl]
set west_pitch 0.144
set pixel_pins 98
# Group starts are whole multiples of the pin pitch, so pins land on tracks
set middle [expr {round($die_height / 2 / $west_pitch) * $west_pitch}]
set centre [expr {round($die_width / 2 / 0.048) * 0.048}]
set front_pixels [expr {round(($die_height - 46.0) / $west_pitch) * $west_pitch - $pixel_pins * $west_pitch}]

set pin_groups [list \
  [list west M4 46.0 $west_pitch {rear_pix_tvalid rear_pix_tuser[0:32] rear_pix_tdata[0:63]}] \
  [list west M4 [expr {$middle - 69 * $west_pitch}] $west_pitch {rear_desc_tvalid rear_desc_tlast rear_desc_tdata[0:63]}] \
  [list west M4 [expr {$middle + 3 * $west_pitch}] $west_pitch {front_desc_tvalid front_desc_tlast front_desc_tdata[0:63]}] \
  [list west M4 $front_pixels $west_pitch {front_pix_tvalid front_pix_tuser[0:32] front_pix_tdata[0:63]}] \
  [list east M4 49.2 0.192 {reject_tvalid reject_tuser reject_tdata[0:31]}] \
  [list south M5 $centre 0.0 {clk_core}] \
  [list south M5 [expr {$centre + 2.304}] 0.384 {rst_n scan_en}] \
  [list south M5 [expr {$centre + 27.264}] 0.384 {scan_in[0:15]}] \
  [list south M5 [expr {$centre + 43.392}] 0.384 {scan_out[0:15]}] \
]
