source [file join [file dirname [info script]] common.tcl]

read_abstracts
read_def $::env(DEF)

# PICTURE
# The power grid and the upper layers are hidden, because they would cover the cells at this size.
# Metal4 is hidden too, since its long north-south wires hide Metal2 and Metal3 at this width.
save_image -width $image_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Pins} false} -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal4 false} \
    $::env(PNG)
