# Grid settings with no M7 straps
set die_width 413.64
set die_height 206.82
set core_margin 2.16
set supply_pin_layer M7
set strap_m7 {}
