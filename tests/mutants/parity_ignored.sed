# deliberate test bug: the parity check of the MSI input never fires
s/assign parity_bad = \^{msi_devid, msi_eventid, msi_parity};/assign parity_bad = 1'b0;/
