# Picture of the placed top: cells, regions and slice outlines, without the
# supply grid and the upper metals that would hide the cells.
read_db $::env(TOP_DB)
save_image -width 3000 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(TOP_IMAGE)
