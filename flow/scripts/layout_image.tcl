# Picture of a placed level, at 0.2 um a pixel
read_db $::env(CHECK_ODB)
save_image -resolution 0.2 $::env(IMAGE)
