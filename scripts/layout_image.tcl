# Picture of a database for the run records: cells and signal wiring, with
# the supply nets hidden so that the power mesh does not cover everything.

read_db $::env(IMAGE_ODB)
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Instances/Pins} visible false
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
" false
