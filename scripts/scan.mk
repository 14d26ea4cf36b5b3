.PHONY: scan-order-bad

# shift order of each scan chain for the test program
SCAN_ORDER = python3 scripts/scan_order.py --chains $(REPORTS_DIR)/3_2_scan_chains.rpt \
  $(foreach pair,$(SCAN_FLOP_MAP),--scan-flop $(lastword $(subst :, ,$(pair))))

$(REPORTS_DIR)/3_2_scan_chains.rpt: $(FLOW_DIR)/3_2_scan_stitch.odb

$(HANDOFF)/$(DESIGN_NAME).scan_chains: $(FLOW_DIR)/6_final.v $(REPORTS_DIR)/3_2_scan_chains.rpt scripts/scan_order.py
	@mkdir -p $(@D)
	$(SCAN_ORDER) --netlist $< --out $@

# a netlist with one scan-data pin tied low must stop the order at the broken link before it writes anything
SCAN_ORDER_BAD = $(CHECKS_DIR)/scan_order_bad

scan-order-bad: $(FLOW_DIR)/6_final.v $(REPORTS_DIR)/3_2_scan_chains.rpt scripts/scan_order.py tests/cases/scan_link_break.sed
	@mkdir -p $(SCAN_ORDER_BAD)
	rm -f $(SCAN_ORDER_BAD)/$(DESIGN_NAME).scan_chains
	sed -f tests/cases/scan_link_break.sed $< > $(SCAN_ORDER_BAD)/broken.v
	! cmp -s $< $(SCAN_ORDER_BAD)/broken.v
	! $(SCAN_ORDER) --netlist $(SCAN_ORDER_BAD)/broken.v --out $(SCAN_ORDER_BAD)/$(DESIGN_NAME).scan_chains \
	  > $(SCAN_ORDER_BAD)/scan_order.txt
	grep '^error' $(SCAN_ORDER_BAD)/scan_order.txt
	test $$(grep -c '^error: chain [0-9]* stops after .*, reaching neither a scan-data pin nor scan_out\[[0-9]*\]$$' \
	  $(SCAN_ORDER_BAD)/scan_order.txt) -eq 1
	grep -q "^error: scan-data pin SCD of .* is tied to 1'b0$$" $(SCAN_ORDER_BAD)/scan_order.txt
	grep -q '^error: [0-9]* of [0-9]* scan flops are on no chain' $(SCAN_ORDER_BAD)/scan_order.txt
	test $$(grep -c '^error' $(SCAN_ORDER_BAD)/scan_order.txt) -eq 3
	test ! -e $(SCAN_ORDER_BAD)/$(DESIGN_NAME).scan_chains
	@echo "the scan order refuses the broken link"
