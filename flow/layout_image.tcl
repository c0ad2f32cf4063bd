# PICTURE OF THE ROUTED DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps would hide the rest at 4 um a pixel.
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
