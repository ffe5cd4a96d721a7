# Tool commands of the revision A1 changes

# The changes read the slow and fast views as the late stages do, with the same known
# messages (tools/late.mk). The changed nets keep to M2 and above, so the M1 wire that
# A0 left on the nets that gain a branch counts as wire below their lowest routing
# layer (DRT-9914). The stage itself holds every M1 wire to the start.
PNR_ECO_RUN := laypnr --no-guess --allow STA-1122,STA-9738,STA-1556,DRT-9890,ANT-9700,DRT-9914 -exit
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl

# Timing of one corner and mode in a session of its own. The fast RVT XOR2 and XNOR2
# views lack some arcs that the slow ones have (STA-1122), and in mode func the scan
# inputs have no delay, as they carry no functional path (STA-9760).
PNR_TIMING_RUN := laypnr --no-guess --allow STA-1122,STA-9760 -exit
