# Picture of the placed slice: cells and macros, without the supply grid.
read_db $::env(SLICE_DB)
save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M4 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(SLICE_IMAGE)
