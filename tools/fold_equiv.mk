.PHONY: fold-equiv fold-equiv-bad fold-equiv-bad-open fold-equiv-bad-capture

# rtl against release 1.7
# Release 1.7's rtl and its file list are read from the release commit, not from the work tree.
FOLD_RELEASE = 2b029fc
FOLD_THREADS = 4
FOLD_WALL_S = 540
FOLD_TIMEOUT_S = 600

# the checker refuses paths through links, so every path that it or its inputs take is the real one
FOLD_DIR = $(BUILD_DIR)/fold_equiv
FOLD_REAL = $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/fold_equiv
FOLD_GOLDEN = $(FOLD_REAL)/release_1_7
FOLD_COPY = $(FOLD_REAL)/changed
FOLD_GOLDEN_FILES = $(addprefix $(FOLD_GOLDEN)/,$(shell git show $(FOLD_RELEASE):design.json 2>/dev/null \
  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))
FOLD_COPY_FILES = $(patsubst rtl/%,$(FOLD_COPY)/rtl/%,$(VERILOG_FILES))

# port gates set aside
# the changed side drives each handshake output from its unit alone, as release 1.7 does, from a copy of rtl/
# changed by this script alone, and the record holds the copy's whole diff. The script takes the reset term off
# the seven gate lines, which are the top's only assignments that end in a reset term.
FOLD_GATES_SED = s/^\(  assign [a-z_]* = [a-z_]*\) \&\& \(core\|axi\)_rst_n;$$/\1;/
FOLD_GATES = 7

# commands, run as written here and copied into the record
FOLD_ARCHIVE = git archive $(FOLD_RELEASE) rtl design.json | tar -x -C $(FOLD_GOLDEN)
FOLD_REF = gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --threads $(FOLD_THREADS) \
  --findings $(FOLD_GOLDEN)/findings.txt -o $(FOLD_GOLDEN)/ref.v $(FOLD_GOLDEN_FILES)
FOLD_GATES_OFF = sed -e '$(FOLD_GATES_SED)' rtl/cutbank_asw.sv > $(FOLD_COPY)/rtl/cutbank_asw.sv
fold_synth = THREADS=$(FOLD_THREADS) VERILOG_FILES="$(1)" SYNTH_NETLIST=$(2)/in/net.v SYNTH_STAGES=$(2)/in/stages \
  SYNTH_REPORT=$(2)/synth.rpt gatesyn tools/synth.tcl
fold_check = cd $(1) && timeout $(FOLD_TIMEOUT_S) eqcheck --config job.yml > check.log 2>&1

# release 1.7 as the reference
$(FOLD_GOLDEN)/ref.v: tools/fold_equiv.mk $(SLOW_LIB_FILES)
	rm -rf $(FOLD_GOLDEN) && mkdir -p $(FOLD_GOLDEN)
	$(FOLD_ARCHIVE)
	test -n "$(FOLD_GOLDEN_FILES)"
	ls $(FOLD_GOLDEN_FILES) > /dev/null
	$(FOLD_REF) > $(FOLD_GOLDEN)/ref.log 2>&1 || { tail -5 $(FOLD_GOLDEN)/ref.log; exit 1; }
	{ echo "release 1.7: $$(git rev-parse $(FOLD_RELEASE))"; \
	  echo; echo "reference commands"; \
	  printf '  %s\n' 'mkdir -p $(FOLD_GOLDEN)' '$(FOLD_ARCHIVE)' '$(FOLD_REF)'; \
	  echo; echo "reference inputs (sha256)"; \
	  cd $(FOLD_GOLDEN) && sha256sum design.json rtl/* ref.v ref.v.boxes | sed 's/^/  /'; \
	  echo; echo "reference findings: $$(cut -d' ' -f1 findings.txt | sort | uniq -c | xargs echo)"; \
	} > $(FOLD_GOLDEN)/record.txt

# one proof of a synthesized netlist against the reference: case folder, sources
define fold_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call fold_synth,$(2),$(1)) > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; exit 1; }
	cp $(FOLD_GOLDEN)/ref.v $(FOLD_GOLDEN)/ref.v.boxes $(1)/in/
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIB_FILES)))|" \
	  -e 's|@WALL@|$(FOLD_WALL_S)|' -e 's|@THREADS@|$(FOLD_THREADS)|' tools/fold_equiv_job.yml > $(1)/job.yml
	start=$$(date +%s); ($(call fold_check,$(1))); echo $$? > $(1)/status; \
	  echo $$(( $$(date +%s) - start )) > $(1)/seconds
	{ echo "commands"; \
	  printf '  %s\n' '$(call fold_synth,$(2),$(1))' 'sed (placeholders) tools/fold_equiv_job.yml > $(1)/job.yml' \
	    '$(call fold_check,$(1))'; \
	  echo; echo "inputs (sha256)"; \
	  sha256sum $(2) tools/synth.tcl $(SDC_FILE) tools/fold_equiv_job.yml $(1)/job.yml $(1)/in/net.v $(1)/in/ref.v | sed 's/^/  /'; \
	  echo; echo "verdict: exit $$(cat $(1)/status) after $$(cat $(1)/seconds) s"; \
	  grep -v 'diagnosis: suspect' $(1)/check.log | sed 's/^/  /'; \
	} > $(1)/record.txt
endef

# record of the reference, the copy, the proof, what it covers and two bad proofs, each as far as it has run
define fold_record
	{ echo "$(FOLD_DIR) stands for $(FOLD_REAL), where the commands ran"; \
	  echo "the port gates are set aside: the changed side is read from a copy of rtl/ whose whole diff, under changed, is $(FOLD_GATES) lines"; \
	  { echo "synthesis: $$(gatesyn --version | head -1)"; \
	    echo "equivalence checker: $$(eqcheck --version | head -1)"; \
	    echo "rtl/: commit $$(git rev-parse HEAD), $$(git status --porcelain rtl | wc -l) files changed since"; \
	    cat $(FOLD_GOLDEN)/record.txt; \
	    for part in copy:changed proof:fold-equiv cover:covered bad:fold-equiv-bad bad_capture/proof:fold-equiv-bad-capture; do \
	      echo; echo "== $${part#*:}"; \
	      cat $(FOLD_REAL)/$${part%%:*}/record.txt 2>/dev/null || echo "not run"; \
	    done; \
	  } | sed 's|$(FOLD_REAL)|$(FOLD_DIR)|g'; \
	} > $(FOLD_DIR)/record.txt
endef

# what the proof covers, from its report and netlist
# Every flop of the netlist must be paired, the capture flops of both line buffers among them, which releases 1.6
# and earlier clocked through two gates in series.
FOLD_CAPTURE_FLOPS = 160
fold_cover = python3 tools/fold_cover.py --report $(1)/report.json --netlist $(1)/in/net.v --reference $(1)/in/ref.v \
  --capture-flops $(FOLD_CAPTURE_FLOPS)

fold-equiv: $(FOLD_GOLDEN)/ref.v
	rm -rf $(FOLD_COPY) $(FOLD_REAL)/copy && mkdir -p $(FOLD_COPY)/rtl $(FOLD_REAL)/copy
	cp -p rtl/* $(FOLD_COPY)/rtl/
	$(FOLD_GATES_OFF)
	diff -ru rtl $(FOLD_COPY)/rtl > $(FOLD_REAL)/copy/diff.txt; test $$? -eq 1
	test $$(grep -c '^-  assign [a-z_]* = [a-z_]* && \(core\|axi\)_rst_n;$$' $(FOLD_REAL)/copy/diff.txt) -eq $(FOLD_GATES)
	test $$(grep -c '^+  assign [a-z_]* = [a-z_]*;$$' $(FOLD_REAL)/copy/diff.txt) -eq $(FOLD_GATES)
	test $$(grep -c '^[-+][^-+]' $(FOLD_REAL)/copy/diff.txt) -eq $$(( 2 * $(FOLD_GATES) ))
	{ echo "commands"; printf '  %s\n' 'cp -p rtl/* $(FOLD_COPY)/rtl/' "$(FOLD_GATES_OFF)" 'diff -ru rtl $(FOLD_COPY)/rtl'; \
	  echo; echo "whole diff of the copy against rtl/"; sed 's/^/  /' $(FOLD_REAL)/copy/diff.txt; \
	} > $(FOLD_REAL)/copy/record.txt
	$(call fold_proof,$(FOLD_REAL)/proof,$(FOLD_COPY_FILES))
	rm -rf $(FOLD_REAL)/cover && mkdir -p $(FOLD_REAL)/cover
	$(call fold_cover,$(FOLD_REAL)/proof) > $(FOLD_REAL)/cover/record.txt 2>&1; echo $$? > $(FOLD_REAL)/cover/status
	$(fold_record)
	tail -5 $(FOLD_REAL)/proof/check.log
	test $$(cat $(FOLD_REAL)/proof/status) -eq 0
	grep -q '^\[.*\] Verdict: EQUIVALENT (exit 0)' $(FOLD_REAL)/proof/check.log
	cat $(FOLD_REAL)/cover/record.txt
	test $$(cat $(FOLD_REAL)/cover/status) -eq 0
	@echo "rtl equals release 1.7 with the port gates set aside, in $$(cat $(FOLD_REAL)/proof/seconds) s"

# without the gates set aside the checker must not prove the RTL equal. It answers NOT-EQUIVALENT (exit 1) and
# names the seven handshake outputs as the points that differ.
fold-equiv-bad: $(FOLD_GOLDEN)/ref.v
	$(call fold_proof,$(FOLD_REAL)/bad,$(VERILOG_FILES))
	$(fold_record)
	tail -5 $(FOLD_REAL)/bad/check.log
	test $$(cat $(FOLD_REAL)/bad/status) -ne 0
	! grep -q 'Verdict: EQUIVALENT' $(FOLD_REAL)/bad/check.log
	grep -q '^\[.*\] Verdict: NOT-EQUIVALENT' $(FOLD_REAL)/bad/check.log
	grep -q 'diagnosis: points that differ, .* ($(FOLD_GATES)): disp_out_valid, pix_in_ready, s_axi_arready, s_axi_awready and 3 more$$' \
	  $(FOLD_REAL)/bad/check.log
	@echo "the checker does not prove rtl/ with its port gates equal, in $$(cat $(FOLD_REAL)/bad/seconds) s"

# a lane whose horizontal isolation select drops the in-flight columns loads isolated zeros. The checker, which
# takes each clock gate as its flops' enable, must not prove it equal. It answers no answer (exit 2), naming the
# register data that differs, because only a run of the lane reaches the difference.
FOLD_OPEN_BAD = $(FOLD_REAL)/bad_open
FOLD_OPEN_SED = s/assign horizontal_open = active || h_window_valid;/assign horizontal_open = active;/

fold-equiv-bad-open: $(FOLD_GOLDEN)/ref.v
	rm -rf $(FOLD_OPEN_BAD)/rtl && mkdir -p $(FOLD_OPEN_BAD)/rtl
	cp -p rtl/* $(FOLD_OPEN_BAD)/rtl/
	sed -e '$(FOLD_GATES_SED)' rtl/cutbank_asw.sv > $(FOLD_OPEN_BAD)/rtl/cutbank_asw.sv
	sed -e "$(FOLD_OPEN_SED)" rtl/asw_lane.sv > $(FOLD_OPEN_BAD)/rtl/asw_lane.sv
	! cmp -s rtl/asw_lane.sv $(FOLD_OPEN_BAD)/rtl/asw_lane.sv
	$(call fold_proof,$(FOLD_OPEN_BAD)/proof,$(patsubst rtl/%,$(FOLD_OPEN_BAD)/rtl/%,$(VERILOG_FILES)))
	tail -5 $(FOLD_OPEN_BAD)/proof/check.log
	test $$(cat $(FOLD_OPEN_BAD)/proof/status) -ne 0
	! grep -q 'Verdict: EQUIVALENT' $(FOLD_OPEN_BAD)/proof/check.log
	grep -q '^\[.*\] Verdict: .*_\[[0-9]*\]:data differs' $(FOLD_OPEN_BAD)/proof/check.log
	@echo "the checker does not prove the lane that loads isolated zeros, in $$(cat $(FOLD_OPEN_BAD)/proof/seconds) s"

# a line buffer whose capture gates load on read_done alone, the gate checker's bad copy capture_enable. No
# functional run raises read_done while datapath_en is low, but a scan capture after a shift can, and there the
# copy loads where release 1.7 holds. The checker answers no answer (exit 2) with no trace, naming the data of the
# 160 capture flops (_5114_ and the like in the reference) and their gates as suspects.
FOLD_CAPTURE_BAD = $(FOLD_REAL)/bad_capture

fold-equiv-bad-capture: $(FOLD_GOLDEN)/ref.v tests/cases/gate_check_capture_enable.sed
	rm -rf $(FOLD_CAPTURE_BAD) && mkdir -p $(FOLD_CAPTURE_BAD)/rtl
	cp -p rtl/* $(FOLD_CAPTURE_BAD)/rtl/
	sed -e '$(FOLD_GATES_SED)' rtl/cutbank_asw.sv > $(FOLD_CAPTURE_BAD)/rtl/cutbank_asw.sv
	sed -f tests/cases/gate_check_capture_enable.sed rtl/asw_linebuf.sv > $(FOLD_CAPTURE_BAD)/rtl/asw_linebuf.sv
	! cmp -s rtl/asw_linebuf.sv $(FOLD_CAPTURE_BAD)/rtl/asw_linebuf.sv
	$(call fold_proof,$(FOLD_CAPTURE_BAD)/proof,$(patsubst rtl/%,$(FOLD_CAPTURE_BAD)/rtl/%,$(VERILOG_FILES)))
	$(fold_record)
	tail -5 $(FOLD_CAPTURE_BAD)/proof/check.log
	test $$(cat $(FOLD_CAPTURE_BAD)/proof/status) -ne 0
	! grep -q 'Verdict: EQUIVALENT' $(FOLD_CAPTURE_BAD)/proof/check.log
	grep -q '^\[.*\] Verdict: .*:data differs' $(FOLD_CAPTURE_BAD)/proof/check.log
	grep -q 'diagnosis: points that differ, .* (160):' $(FOLD_CAPTURE_BAD)/proof/check.log
	grep -q 'diagnosis: suspect: u_lb_\(ref\|tgt\)\.u_cg_capture_[ab]\.u_cg ' $(FOLD_CAPTURE_BAD)/proof/check.log
	@echo "the checker does not prove the capture gates without datapath_en, in $$(cat $(FOLD_CAPTURE_BAD)/proof/seconds) s"

# surviving mutants of the sign-off command that change the enable of a clock gate alone
# Each copy must be proven equal to release 1.7's RTL: the gate then opens in more cycles, never in fewer in
# which a flop takes a new value, so no test at the ports or in the checker can catch it.
FOLD_MUTANTS = vertical_weighted
fold_mutant_file_vertical_weighted = asw_lane.sv

.PHONY: fold-equiv-mutants
fold-equiv-mutants: $(FOLD_GOLDEN)/ref.v $(foreach mutant,$(FOLD_MUTANTS),tests/cases/mutant_$(mutant).sed)
	$(foreach mutant,$(FOLD_MUTANTS), \
	  rm -rf $(FOLD_REAL)/mutant_$(mutant) && mkdir -p $(FOLD_REAL)/mutant_$(mutant)/rtl && \
	  cp -p rtl/* $(FOLD_REAL)/mutant_$(mutant)/rtl/ && \
	  sed -e '$(FOLD_GATES_SED)' rtl/cutbank_asw.sv > $(FOLD_REAL)/mutant_$(mutant)/rtl/cutbank_asw.sv && \
	  sed -f tests/cases/mutant_$(mutant).sed rtl/$(fold_mutant_file_$(mutant)) \
	    > $(FOLD_REAL)/mutant_$(mutant)/rtl/$(fold_mutant_file_$(mutant)) && \
	  test $$(diff rtl/$(fold_mutant_file_$(mutant)) $(FOLD_REAL)/mutant_$(mutant)/rtl/$(fold_mutant_file_$(mutant)) \
	    | grep -c '^[<>]') -eq 2 &&) true
	$(foreach mutant,$(FOLD_MUTANTS), \
	  $(call fold_proof,$(FOLD_REAL)/mutant_$(mutant)/proof,$(patsubst rtl/%,$(FOLD_REAL)/mutant_$(mutant)/rtl/%,$(VERILOG_FILES))) && \
	  tail -2 $(FOLD_REAL)/mutant_$(mutant)/proof/check.log && \
	  test $$(cat $(FOLD_REAL)/mutant_$(mutant)/proof/status) -eq 0 &&) true
	@echo "every listed mutant is proven equal to release 1.7's rtl"
