# the input register loads only on a transfer, not whenever the port is ready
s/assign input_load = pix_in_ready && input_next != input_entry;/assign input_load = push \&\& input_next != input_entry;/
