# a later lane's candidate flag gate opens only on a rising flag
s/assign load = enable \&\& cand_in != cand;/assign load = enable \&\& cand_in \&\& !cand;/
