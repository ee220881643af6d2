# REPAIR SETTINGS
# These hold for placement now and for every later repair round.
set slew_margin 20
set cap_margin 20
set setup_margin 0
