s|"rtl/asw_div.sv",||
