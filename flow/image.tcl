source flow/setup.tcl
read_db $out/$::env(STAGE).odb

# placement view: cells, macros, pins and M5 straps, without the rails
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 900.0}] \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  $out/$::env(STAGE).png
