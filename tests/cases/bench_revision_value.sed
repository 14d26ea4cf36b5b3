s/parameter logic \[7:0\] VALUE = 8'h14$/parameter logic [7:0] VALUE = 8'h13/
