# AHB-Lite slave outputs in reset

# The slave holds ahb_hreadyout high and ahb_hresp low from the asynchronous assertion of
# hresetn, past its response registers. That path starts at no hclk edge, so the output
# budget, which counts from one, does not apply to it, and with that budget it could not
# meet the one-period bound of the reset inputs. The outputs must only settle while
# hresetn is low: the master is reset by the same pin, and the slave's synchronizer holds
# its reset for two hclk edges after the release. The bench checks ahb_hreadyout a
# picosecond after every assertion in the resets run.
set_false_path -setup -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
