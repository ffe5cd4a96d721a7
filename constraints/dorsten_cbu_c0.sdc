# Dorsten-CBU constraints for revision C0, the 1.2 GHz grade

# The block's constraints with clk_core at 833 ps: its period in func and the bounds of one
# core period on the crossings and the reset inputs. The uncertainties, derates, drivers,
# loads, shift mode and the port budgets in picoseconds stay as they are. The text is read
# with those four values replaced, and any other count of them is an error, so that a change
# to the block's file cannot pass unnoticed.
set c0_block_sdc [file join [file dirname [info script]] dorsten_cbu.sdc]
set c0_channel [open $c0_block_sdc]
set c0_text [read $c0_channel]
close $c0_channel
set c0_count [regsub -all {\m909\M} $c0_text 833 c0_text]
if {$c0_count != 4} {
  error "C0 constraints: 909 appears $c0_count times in $c0_block_sdc, not 4"
}
uplevel #0 $c0_text

# reset path of the AHB-Lite slave's mended outputs
source [file join [file dirname [info script]] ahb_reset_response.sdc]
