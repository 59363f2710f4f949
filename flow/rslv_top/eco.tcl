# rslv_top ECO

# No change has been asked for as an ECO yet. The next stage after the clock
# tree is routing. An ECO will be a script on the frozen routed database, with
# any RTL or test change as a patch in eco/, and a sign-off configuration of
# its own with the same limits and a [frozen] table.
