# antenna repair after detailed routing adds repeaters too, and must take none that the late kit bans
set_dont_use $::env(DONT_USE_CELLS)
