# Layout picture of one stage

read_db $::env(PBC_ODB)

# Hide the power grid, which would cover the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PBC_IMAGE)
