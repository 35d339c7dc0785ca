read_db $::env(BUILD)/place.odb

# cells, macros, fence and pins, without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
