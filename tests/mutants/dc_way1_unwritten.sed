# deliberate test bug: device-cache way 1 is never written, so a fill to it leaves the old word valid
/its_sram_256x64 u_dc_way1 (/,/);/ s/\.we    (dc_we\[1\]),/.we    (1'b0),/
