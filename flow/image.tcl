# PICTURE OF THE PLACED DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 3 $::env(IMAGE_FILE)
