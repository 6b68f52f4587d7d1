# Picture of the routed and filled design
read_db $::env(OUT_DIR)/10_final.odb

save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(OUT_DIR)/reports/10_final.png
