# Runs in openroad under Xvfb with PICTURE_ODB and PICTURE_FILE set; the display controls are
# given to save_image because batch mode has no set_display_controls.
read_db $::env(PICTURE_ODB)
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Blockages/Routing false} \
  -display_option {Blockages/Placement false} \
  $::env(PICTURE_FILE)
