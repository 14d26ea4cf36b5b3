# the vertical isolation cells of every isolated lane are held open
/u_isolate_\(ref\|tgt\)_\(pix\|weight\) (/,/);/s/\.enable  (vertical_open)/.enable  (1'b1)/
