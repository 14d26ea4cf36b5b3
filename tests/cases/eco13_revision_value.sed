s/localparam logic \[7:0\] REVISION = 8'h13;/localparam logic [7:0] REVISION = 8'h12;/
