s/write_word <= ADDR_H_TABLE_HI;/write_word <= ADDR_REVISION;/
