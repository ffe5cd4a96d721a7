# Tool command of the reports on the final layout

# In func the scan inputs have no delay, as they carry no functional path (STA-9760); the
# other known messages are those of the late stages (tools/late.mk).
PNR_REPORT_RUN := laypnr --no-guess --allow STA-1122,STA-1556,DRT-9890,ANT-9700,STA-9760 -exit
PNR_REPORT_HOOKS := tools/pnr_report_hooks.tcl
