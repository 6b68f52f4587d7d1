# Picture of the placed design with macros, fences and blockages
read_db $::env(OUT_DIR)/6_place_detail.odb

save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(OUT_DIR)/reports/6_place_detail.png
