# Layout picture of a level's database, for the README and the run records
read_db $::env(LEVEL_DIR)/$::env(PICTURE_STAGE).odb
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
