# Floorplan plan: outline, macro table, ring channels and region table
# Read by the floorplan stage, the pin order and the placed-design check.

# Outline
# A 3:2 die, long side west to east, with the core four rows (1.08 um) inside
# it. The core height is a whole number of 0.27 um rows. The specification
# derives the size from the measured cell areas.
set core_inset 1.08
set core_rows 636
set core_height [expr {$core_rows * 0.27}]
set die_height [expr {$core_height + 2 * $core_inset}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $core_inset}]

# Macro sizes (um)
set narrow_width 16.72
set ring_height 42.0
set weight_height 84.0
set activation_width 33.25
set activation_height 46.8

# FC head pocket between the front weights and the FC weights
set fc_pocket 40.0

# Macro table
# Each row: instance path, reference edge and x of the macro's west side from
# the west core edge (west) or of its east side from the east core edge
# (east), the core edge it sits on, orientation. Pins are on the west edge in
# R0, so MY and R180 face them east.
# The front ring pairs F0 and F1, and F2 and F3, face each other across 15 um
# channels; the rear ring row is the mirror image about the x axis. Each
# stack's weights and activations face each other across its lanes.
set front_weights_x [expr {$core_width - $narrow_width - $fc_pocket - $narrow_width}]
set macro_plan [list \
  [list {u_front_ring.u_bank[0].u_sram.u_macro} west 0.0 north MY] \
  [list {u_front_ring.u_bank[1].u_sram.u_macro} west 31.72 north R0] \
  [list {u_front_ring.u_bank[2].u_sram.u_macro} west 48.44 north MY] \
  [list {u_front_ring.u_bank[3].u_sram.u_macro} west 80.16 north R0] \
  [list {u_rear_ring.u_bank[0].u_sram.u_macro} west 0.0 south R180] \
  [list {u_rear_ring.u_bank[1].u_sram.u_macro} west 31.72 south MX] \
  [list {u_rear_ring.u_bank[2].u_sram.u_macro} west 48.44 south R180] \
  [list {u_rear_ring.u_bank[3].u_sram.u_macro} west 80.16 south MX] \
  [list u_front_stack.u_activations.u_macro west 96.88 north MY] \
  [list u_rear_stack.u_weights.u_macro west 113.0 south MY] \
  [list u_front_stack.u_weights.u_macro west $front_weights_x north R0] \
  [list u_rear_stack.u_activations.u_macro east 0.0 south R0] \
  [list u_fc_head.u_weights.u_macro east 0.0 north R0] \
]

# Ring channels, x from the west core edge
set ring_channels {{16.72 31.72} {65.16 80.16}}

# Region table in core coordinates
# The boundary between the front and rear lanes sits at 40% of the core
# height, and the FC head takes the pocket above the rear activations.
set lanes_west 130.0
set lane_split [expr {0.4 * $core_height}]
set front_activation_bottom [expr {$core_height - $activation_height}]
set fc_west [expr {$front_weights_x + $narrow_width}]
set fc_east [expr {$core_width - $narrow_width}]
set regions [list \
  west_band [list [list 0 $ring_height 97 [expr {$core_height - $ring_height}]] [list 97 0 113 $front_activation_bottom]] \
  front_lanes [list [list $lanes_west $lane_split $front_weights_x $core_height] [list 113 $weight_height $lanes_west $front_activation_bottom]] \
  rear_lanes [list [list $lanes_west 0 [expr {$core_width - $activation_width}] $lane_split]] \
  fc_head [list [list $fc_west $activation_height $fc_east $core_height] [list $fc_east $activation_height $core_width [expr {$core_height - $weight_height}]]] \
]
