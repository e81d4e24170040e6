# Tap partition timing views at the top level

foreach corner $corners {
    read_liberty -corner $corner $::env(TAP_DIR)/rex_tap_$corner.lib
}
