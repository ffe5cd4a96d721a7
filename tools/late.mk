# Tool commands and options from the clock tree on

# The fast corner is loaded too. Its RVT XOR2 and XNOR2 views lack some arcs that the
# slow ones have (STA-1122), as sign-off reads them as well. The constraints are read
# again once the tree stands, and each input delay that names one clock then replaces
# the one read before (STA-9738), as intended. The checks by which a stage ends name no
# corner, and take the first (STA-1556), which is the slow one. The technology LEF gives
# density rules for M5 and Pad that the router does not apply (DRT-9890), and no antenna
# rules, so the antenna check finds nothing (ANT-9700) and its report stays empty.
PNR_LATE_RUN := laypnr --no-guess --allow STA-1122,STA-9738,STA-1556,DRT-9890,ANT-9700 -exit
PNR_LATE_HOOKS := tools/pnr_late_hooks.tcl
