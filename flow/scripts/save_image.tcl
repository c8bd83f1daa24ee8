# Layout picture
set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PICTURE_DATABASE)]} {
  set database $::env(PICTURE_DATABASE)
}
read_db $database

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture $::env(REPORTS_DIR)/place.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}

# Show a routed layout with its signal wires, and a placed one with cells, macros, pins, the fence and the keep-out
if {[info exists ::env(PICTURE_ROUTED)]} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
} else {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $picture
}
