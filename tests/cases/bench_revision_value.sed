s/parameter logic \[7:0\] VALUE = 8'h17$/parameter logic [7:0] VALUE = 8'h16/
