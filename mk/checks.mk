CHECKS := $(BUILD)/checks
MISSING := $(CHECKS)/missing
CHECK_TIMEOUT := timeout 3600

.PHONY: checks check-scan-flush check-reset check-strobe check-margin-phases check-margin-phases-fails check-strobe-rtl check-strobe-netlist check-strobe-final check-capture \
	check-clocks check-capture-ss check-capture-ff check-clocks-ss check-clocks-ff check-utilization check-views check-fails \
	check-strobe-sdf check-strobe-sdf-ss check-strobe-sdf-ff capture-doc

checks: check-floorplan check-scan-flush check-reset check-strobe check-margin-phases check-capture check-clocks check-utilization \
	check-views check-fails

# a check writes its log under $(CHECKS) and prints its verdict lines, and its exit status is the verdict
define check
	@mkdir -p $(CHECKS)
	@echo "$(2) > $(CHECKS)/$(1).log"
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
		grep -E "PASS|FAIL" $(CHECKS)/$(1).log; \
		[ $$status -eq 0 ] || echo "$(1) failed (exit $$status, $(CHECKS)/$(1).log)"; \
		exit $$status
endef

# shift through every chain of the final netlist
check-scan-flush: final
	$(call check,scan_flush,$(CHECK_TIMEOUT) python3 scripts/scan_flush.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt --build $(CHECKS)/scan_flush)

# four-state reset check of the rtl and of the synthesized netlist, in icarus
check-reset: synth
	$(call check,reset_check,scripts/reset_check.sh)
	$(call check,reset_check_netlist,scripts/reset_check.sh --netlist $(BUILD)/synth.v)

# frame strobe latency of the rtl, of the synthesized netlist and of the final netlist
check-strobe: check-strobe-rtl check-strobe-netlist check-strobe-final

check-strobe-rtl:
	$(call check,strobe_rtl,scripts/strobe_latency.sh)

check-strobe-netlist: synth
	$(call check,strobe_netlist,scripts/strobe_latency.sh --netlist $(BUILD)/synth.v)

check-strobe-final: final
	$(call check,strobe_final,scripts/strobe_latency.sh --netlist $(BUILD)/final.v)

# the final netlist with the delays of a corner; a run takes about two hours in icarus, 45 minutes of
# it to annotate the delays, so one offset is run at each corner and make checks leaves these out
check-strobe-sdf: check-strobe-sdf-ss check-strobe-sdf-ff

check-strobe-sdf-ss check-strobe-sdf-ff: check-strobe-sdf-%: handoff
	$(call check,strobe_sdf_$*,scripts/strobe_latency.sh --netlist $(BUILD)/final.v --sdf $(BUILD)/handoff/sdf/jaipur_rx_$*.sdf \
		--runs offset_0)

# every margin case at each of the four decimator phases, on the rtl
# failing plays are open only while they are exactly the CASE:PHASE words that start the text of the
# margin-phases row of signoff/pending, and the row must go once every play passes
MARGIN_PHASES_FLAGS ?=
MARGIN_PHASES_PENDING ?= signoff/pending
check-margin-phases:
	@mkdir -p $(CHECKS)
	@echo "$(strip scripts/margin_phases.sh $(MARGIN_PHASES_FLAGS)) > $(CHECKS)/margin_phases.log"
	@scripts/margin_phases.sh $(MARGIN_PHASES_FLAGS) > $(CHECKS)/margin_phases.log 2>&1; status=$$?; \
		grep -E "^PHASE|^MARGIN PHASES" $(CHECKS)/margin_phases.log; \
		python3 scripts/margin_phases_pending.py $(CHECKS)/margin_phases.log $$status --pending $(MARGIN_PHASES_PENDING)

# a run of the rule that must fail, with its log and build folder named $(1) and its settings $(2)
# the exit status goes into the log, so that a dry run (make -n) never fails on this line
define margin_rule_fails
	mkdir -p $(MARGIN_FAILS) && { $(MAKE) --no-print-directory check-margin-phases BUILD=$(MARGIN_FAILS)/$(1) $(2) \
		> $(MARGIN_FAILS)/$(1).log 2>&1; echo "exit $$?" >> $(MARGIN_FAILS)/$(1).log; }
	grep -q "^exit [1-9]" $(MARGIN_FAILS)/$(1).log
endef

# the rule on the patched rtl, on a bench that cannot build, on a missing case folder, and on a play
# without a verdict while the failing plays match the row
MARGIN_FAILS := $(CHECKS)/margin_phases_fails
check-margin-phases-fails:
	@rm -rf $(MARGIN_FAILS) && mkdir -p $(MARGIN_FAILS)/tools
	$(call margin_rule_fails,patched,MARGIN_PHASES_FLAGS=--bad)
	grep -q "^PHASE qam16_margin 0 FAIL qam16_margin frame 0 " $(MARGIN_FAILS)/patched.log
	grep -q "^MARGIN PHASES FAIL: \([0-9]*\) of \1 plays failed" $(MARGIN_FAILS)/patched.log
	grep -q "^margin-phases failed: .*, and signoff/pending names" $(MARGIN_FAILS)/patched.log
	printf '#!/bin/sh\necho "%%Error: verilator stand-in"\nexit 1\n' > $(MARGIN_FAILS)/tools/verilator
	chmod +x $(MARGIN_FAILS)/tools/verilator
	$(call margin_rule_fails,build,PATH=$(abspath $(MARGIN_FAILS)/tools):$(PATH))
	grep -q "^margin-phases failed: the script stopped: MARGIN PHASES FAIL: build failed" $(MARGIN_FAILS)/build.log
	$(call margin_rule_fails,cases,MARGIN_PHASES_FLAGS="--cases $(MARGIN_FAILS)/none")
	grep -q "^margin-phases failed: the script stopped: MARGIN PHASES FAIL: case folder .* not found" $(MARGIN_FAILS)/cases.log
	printf 'margin-phases  qam16_margin:0 qam16_margin:2 fail in the stand-in bench\n' > $(MARGIN_FAILS)/pending
	$(call margin_rule_fails,verdict,MARGIN_PHASES_PENDING=$(MARGIN_FAILS)/pending \
		MARGIN_PHASES_FLAGS="--bench tests/cases/margin_phases_no_verdict.sh")
	grep -q "^margin-phases failed: qam16_margin:2 ended without a verdict" $(MARGIN_FAILS)/verdict.log
	! grep -q "^margin-phases failed: .* names" $(MARGIN_FAILS)/verdict.log
	@echo "MARGIN PHASES RULE PASS: the rule failed on the patched rtl, a failed build, a missing case folder and a play without a verdict"

# per-lane capture and clock trees on the routed database, with the extracted parasitics of each corner
check-capture: check-capture-ss check-capture-ff

check-clocks: check-clocks-ss check-clocks-ff

check-capture-ss check-capture-ff: check-capture-%: final
	$(call check,capture_$*,env DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final_$*.spef CORNER=$* REPORT=$(CHECKS)/capture_$*.rpt THREADS=2 $(CHECK_TIMEOUT) $(OPENROAD) scripts/capture_report.tcl)

# hand-off document of the capture report, both corners
# a corner that misses a target still gives its table, so only a missing table stops the target
capture-doc: final
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/capture_ss.rst $(CHECKS)/capture_ff.rst $(CHECKS)/capture-report.rst
	for corner in ss ff; do \
		env DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner \
			REPORT=$(CHECKS)/capture_$$corner.rpt TABLE=$(CHECKS)/capture_$$corner.rst THREADS=2 \
			$(CHECK_TIMEOUT) $(OPENROAD) scripts/capture_report.tcl > $(CHECKS)/capture_doc_$$corner.log 2>&1; \
		test -s $(CHECKS)/capture_$$corner.rst || { echo "capture-doc: no table at $$corner"; exit 1; }; \
	done
	{ printf 'Sample port capture\n===================\n\n'; \
	  printf '%s\n\n' "Written by scripts/capture_report.tcl (make capture-doc) from final.odb of $(RUN), with the flow's extracted parasitics at each corner. For each lane and edge of the sample port it gives the setup and hold slack of the capture flop, the data arrival minus the rx_fclk arrival at that flop, and the rx_fclk insertion delay. The SRAMs play no part in these paths."; \
	  cat $(CHECKS)/capture_ss.rst $(CHECKS)/capture_ff.rst; } > $(CHECKS)/capture-report.rst
	@echo "capture-doc: $(CHECKS)/capture-report.rst"

check-clocks-ss check-clocks-ff: check-clocks-%: final
	$(call check,clock_$*,env DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final_$*.spef CORNER=$* REPORT=$(CHECKS)/clock_$*.rpt THREADS=2 $(CHECK_TIMEOUT) $(OPENROAD) scripts/clock_report.tcl)

# the hand-off views agree with each other and with the die
check-views: handoff
	$(call check,views,$(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_views.py $(BUILD)/handoff $(BUILD)/final.def)

# utilization after global placement and of the final database
check-utilization: final
	$(call check,utilization,$(CHECK_TIMEOUT) $(OPENROAD) -python scripts/utilization.py $(BUILD)/global.odb $(BUILD)/final.odb)

# each check on its bad input must fail and name the fault
check-fails: final check-floorplan-fails check-margin-phases-fails handoff
	$(call check,reset_check_bad,scripts/reset_check.sh --bad)
	$(call check,strobe_bad,scripts/strobe_latency.sh --bad)
	$(call check,scan_flush_cut,$(CHECK_TIMEOUT) python3 scripts/scan_flush.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt --build $(CHECKS)/scan_flush_cut --cut 4)
	$(call check,timing_faults,$(CHECK_TIMEOUT) scripts/timing_reports.sh --faults $(BUILD)/final.odb $(CHECKS)/timing_faults)
	$(call check,utilization_faults,! $(CHECK_TIMEOUT) $(OPENROAD) -python scripts/utilization.py $(BUILD)/global.odb $(BUILD)/final.odb tests/cases/utilization_faults.py)
	grep -q "^UTILIZATION FAIL: 4[0-9.]*% of the core at the start" $(CHECKS)/utilization_faults.log
	$(call check,views_faults,! $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_views.py $(BUILD)/handoff $(BUILD)/final.def tests/cases/views_faults.py --scratch $(CHECKS)/views_faults)
	grep -q "^FAIL netlist against the LEF: 1 ports missing, such as ul_strobe" $(CHECKS)/views_faults.log
	grep -q "^FAIL netlist against jaipur_rx_func_ff.lib: 1 directions differ, such as dl_tready (input, output)" $(CHECKS)/views_faults.log
	grep -q "^FAIL .*jaipur_rx_shift_tt.lib:[0-9]*: unparsed" $(CHECKS)/views_faults.log
	grep -q "^FAIL LEF SIZE 3845.6" $(CHECKS)/views_faults.log
	grep -q "^FAIL .*gds/jaipur_rx.gds not found" $(CHECKS)/views_faults.log

# a missing file, a report without its table and an unparsed table row must each fail
	@rm -rf $(MISSING) && mkdir -p $(MISSING)
	: > $(MISSING)/empty.rpt
	sed '/^chain  *flops/{n;s/^[0-9]*/x/}' $(BUILD)/reports/scan_chains.rpt > $(MISSING)/garbled.rpt
	! env DATABASE=$(MISSING)/none.odb SPEF=none CORNER=ss REPORT=$(MISSING)/clock.rpt $(OPENROAD) scripts/clock_report.tcl > $(MISSING)/clock.log 2>&1
	! env DATABASE=$(BUILD)/final.odb SPEF=$(MISSING)/none.spef CORNER=ss REPORT=$(MISSING)/capture.rpt $(OPENROAD) scripts/capture_report.tcl > $(MISSING)/capture.log 2>&1
	! scripts/timing_reports.sh $(MISSING)/none.odb none none $(MISSING)/timing > $(MISSING)/timing.log 2>&1
	! $(OPENROAD) -python scripts/utilization.py $(BUILD)/global.odb $(MISSING)/none.odb > $(MISSING)/utilization.log 2>&1
	! python3 scripts/scan_flush.py $(MISSING)/none.v $(BUILD)/reports/scan_chains.rpt --build $(MISSING)/flush > $(MISSING)/flush_netlist.log 2>&1
	! python3 scripts/scan_flush.py $(BUILD)/final.v $(MISSING)/empty.rpt --build $(MISSING)/flush > $(MISSING)/flush_empty.log 2>&1
	! python3 scripts/scan_flush.py $(BUILD)/final.v $(MISSING)/garbled.rpt --build $(MISSING)/flush > $(MISSING)/flush_garbled.log 2>&1
	! scripts/strobe_latency.sh --netlist $(MISSING)/none.v > $(MISSING)/strobe.log 2>&1
	! scripts/margin_phases.sh --cases $(MISSING)/cases > $(MISSING)/margin_phases.log 2>&1
	! $(PYTHON_EXE) scripts/check_views.py $(MISSING)/handoff $(BUILD)/final.def > $(MISSING)/views.log 2>&1
	grep -q "unparsed line" $(MISSING)/flush_garbled.log
	grep -q "lists chains \[\]" $(MISSING)/flush_empty.log
	for log in clock capture timing utilization flush_netlist strobe margin_phases views; do \
		grep -qi "not found\|does not exist\|cannot read" $(MISSING)/$$log.log || exit 1; \
	done
	@echo "MISSING INPUTS PASS: every check failed on a missing file, an empty report and an unparsed row"
