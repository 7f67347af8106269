# Picture of the placed level, with the supply nets hidden so that the cells show
read_db $::env(BUILD_DIR)/5_place.odb
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/layout.png
