# Dorsten-CBU constraints for revisions A1 and B0

# The block's constraints, with the reset path of the AHB-Lite slave's mended outputs
set a1_constraints [file dirname [info script]]
source [file join $a1_constraints dorsten_cbu.sdc]
source [file join $a1_constraints ahb_reset_response.sdc]
