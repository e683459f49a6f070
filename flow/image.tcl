source [file join [file dirname [info script]] picture.tcl]

read_for_picture $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def
save_image -resolution 0.2 $::env(RESULTS_DIR)/$::env(IMAGE_NAME)_full.png
