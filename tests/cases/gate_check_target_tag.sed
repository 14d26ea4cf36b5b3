# the target buffer's tag follows the column
s/\.cmd_tag     (1'b0),/.cmd_tag     (cmd_tag[0]),/
