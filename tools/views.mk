# Tool command of the hand-off views

# The timing model leaves out the exceptions with -to, which bound the crossings and the
# resets (LPN-0006), so it is tighter there than the block.
PNR_VIEW_RUN := laypnr --no-guess --allow STA-1122,DRT-9890,ANT-9700,LPN-0006 -exit
