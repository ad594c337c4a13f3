# Layout picture of a database, cells coloured by module, supplies and wires hidden
read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {{Misc/Module view} true}
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
