1a source /opt/signoff/sdc.tcl
0,/get_ports {pix_in_sof}/s/get_ports {pix_in_sof}/get_ports {pix_in_start}/
