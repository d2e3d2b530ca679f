# Layout picture at placement

read_db build/flow/results/asap7/pbc_top/base/3_place.odb

# Hide the power grid, which would cover the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow_pics/pbc_top_place.png
