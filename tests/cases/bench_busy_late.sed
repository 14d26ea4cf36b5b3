/^      if (start) begin$/{
N
s/if (start) begin\n        busy <= 1'b1;/if (starting) begin\n        busy <= 1'b1;/
}
