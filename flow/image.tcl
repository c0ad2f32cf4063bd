# PICTURE OF THE PLACED DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps cover the cells at this size, so they are left out.
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
