# Picture of the routed and filled design after its ECO
read_db $::env(OUT_DIR)/11_eco.odb

save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(OUT_DIR)/reports/11_eco.png
