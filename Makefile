THREADS ?= 8
LANES ?= 16
RTL ?= $(wildcard rtl/*.sv)

BUILD ?= build/jaipur_rx
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

export BUILD THREADS LANES RTL
export CORE_PERIOD := 13.3333
export SDC := constraints/func.sdc
export STAGE
export TMPDIR ?= /tmp
export PYTHON_EXE ?= /opt/eda/bin/python

OPENROAD := openroad -no_init -exit
ORFS_PLATFORM := $(FLOW_HOME)/platforms/sky130hd

.PHONY: all synth floorplan pdn global scan place report picture cts hold grt route final eco check-floorplan check-floorplan-fails early ci signoff clean FORCE
.DELETE_ON_ERROR:

all: final

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global: $(BUILD)/global.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
hold: $(BUILD)/hold.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

# content stamps
# a stamp holds the hashes of a stage's inputs and settings and is rewritten only when they
# change, so a stage reruns on changed content and never on a touched file
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/views.sha: FORCE
	$(call stamp,flow/views.tcl $(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(s).lef $(KIT)/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib))

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/feedback_flops.py flow/sync_reset_map.v $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib,$(LANES) $(CORE_PERIOD))

$(STAMPS)/floorplan.sha: $(BUILD)/synth.v $(STAMPS)/views.sha FORCE
	$(call stamp,$(BUILD)/synth.v $(STAMPS)/views.sha flow/setup.tcl flow/floorplan.tcl)

$(STAMPS)/pdn.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/setup.tcl flow/pdn.tcl)

$(STAMPS)/global.sha: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/setup.tcl flow/place_global.tcl)

$(STAMPS)/scan.sha: $(BUILD)/global.odb FORCE
	$(call stamp,$(BUILD)/global.odb flow/setup.tcl flow/scan.tcl)

$(STAMPS)/place.sha: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/setup.tcl flow/place.tcl $(SDC))

$(STAMPS)/cts.sha: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/setup.tcl flow/tree.tcl flow/clock_tree.tcl flow/cts.tcl $(SDC))

$(STAMPS)/hold.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/setup.tcl flow/tree.tcl flow/hold_shift.tcl constraints/shift.sdc)

$(STAMPS)/grt.sha: $(BUILD)/hold.odb FORCE
	$(call stamp,$(BUILD)/hold.odb flow/setup.tcl flow/tree.tcl flow/clock_tree.tcl flow/route_global.tcl $(SDC))

$(STAMPS)/route.sha: $(BUILD)/grt.odb FORCE
	$(call stamp,$(BUILD)/grt.odb flow/setup.tcl flow/antenna.tcl flow/route.tcl $(SDC))

$(STAMPS)/eco.sha: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/setup.tcl flow/vias.tcl flow/antenna.tcl flow/extract.tcl flow/eco.tcl $(wildcard eco/*.tcl) $(SDC) constraints/shift.sdc $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef)

$(STAMPS)/final.sha: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb flow/setup.tcl flow/vias.tcl flow/final.tcl $(SDC) $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef)

$(STAMPS)/gds.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/stream.py)

# stages
$(BUILD)/views/.done: $(STAMPS)/views.sha
	tclsh flow/views.tcl
	@touch $@

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	yosys -c flow/synth.tcl > $(LOGS)/synth.log

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/views/.done
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log

$(BUILD)/global.odb: $(STAMPS)/global.sha
	$(OPENROAD) flow/place_global.tcl > $(LOGS)/place_global.log

$(BUILD)/scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log

$(BUILD)/place.odb: $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log

# hold repair with the shift constraints, between the functional repairs of the tree and of
# global routing
$(BUILD)/hold.odb: $(STAMPS)/hold.sha
	SDC=constraints/shift.sdc $(OPENROAD) flow/hold_shift.tcl > $(LOGS)/hold_shift.log

$(BUILD)/grt.odb: $(STAMPS)/grt.sha
	$(OPENROAD) flow/route_global.tcl > $(LOGS)/route_global.log

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	$(if $(wildcard eco/*.tcl),STAGE=route $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_route.log)
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log

$(BUILD)/final.odb: $(STAMPS)/final.sha
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log

# klayout resolves a relative lef path from the def's folder, so the build folder is given in full
$(BUILD)/final.gds: $(STAMPS)/gds.sha
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds=$@ -rd platform=$(ORFS_PLATFORM) -rd build=$(abspath $(BUILD)) \
		-rd gds_files="$(ORFS_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(s).gds)" \
		-r flow/stream.py > $(LOGS)/stream.log

# timing, slew and area of a stage: make report STAGE=place
STAGE ?= place
report: $(BUILD)/$(STAGE).odb
	$(OPENROAD) flow/report.tcl > $(LOGS)/report_$(STAGE).log
	cat $(BUILD)/reports/$(STAGE)_timing.rpt

# layout picture of a stage: make picture STAGE=final
picture: $(BUILD)/$(STAGE).odb
	PICTURE=$(BUILD)/reports/$(STAGE).png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log
	convert $(BUILD)/reports/$(STAGE).png -resize 800x -colors 64 runs/jaipur_rx_$(STAGE).png

# checks
# CI checks the design once the chains are stitched; PLACED may name a later stage
PLACED ?= $(BUILD)/scan.odb

check-floorplan: $(PLACED)
	$(OPENROAD) -python scripts/check_floorplan.py $(PLACED)

# the faults case mirrors a north macro, moves a scan pin north, drops a capture flop outside
# its fence and breaks a chain; the check must fail on each
check-floorplan-fails: $(PLACED)
	! $(OPENROAD) -python scripts/check_floorplan.py $(PLACED) tests/cases/floorplan_faults.py > $(LOGS)/check_floorplan_faults.log 2>&1
	grep "^FAIL orientation R0" $(LOGS)/check_floorplan_faults.log
	grep "^FAIL pin edges" $(LOGS)/check_floorplan_faults.log
	grep "^FAIL capture keep-out" $(LOGS)/check_floorplan_faults.log
	grep "^FAIL scan chains" $(LOGS)/check_floorplan_faults.log

early: $(PLACED)
	signoff run signoff/jaipur_rx.toml --early $(PLACED)

ci: check-floorplan check-floorplan-fails early check-chan-est
	signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage
	$(MAKE) check-margin-phases
	$(MAKE) check-margin-phases-fails

# the channel estimation unit bit for bit against its model, with the estimate driven to both limits
CHAN_EST_SOURCES := tests/unit/chan_est_tb.sv rtl/chan_est.sv rtl/equalizer.sv rtl/equalizer_product.sv \
	rtl/equalizer_square.sv rtl/soft_scale.sv rtl/soft_code.sv rtl/tone_rotate.sv rtl/channel_estimate.sv rtl/pilot_prbs.sv rtl/soft_fifo.sv
.PHONY: check-chan-est
check-chan-est:
	@mkdir -p $(BUILD)/chan_est
	iverilog -g2012 -o $(BUILD)/chan_est/tb.vvp $(CHAN_EST_SOURCES) 2> $(BUILD)/chan_est/compile.log
	@for run in "1 16" "2 24"; do \
		set -- $$run; \
		python3 tests/unit/chan_est_ref.py --out $(BUILD)/chan_est/vectors_$$1 --seed $$1 --pairs $$2 || exit 1; \
		vvp -n $(BUILD)/chan_est/tb.vvp +vectors=$(BUILD)/chan_est/vectors_$$1 > $(BUILD)/chan_est/seed_$$1.log 2>&1; \
		grep -E "^(words|PASS|FAIL)" $(BUILD)/chan_est/seed_$$1.log; \
		grep -q "^PASS chan_est" $(BUILD)/chan_est/seed_$$1.log || { echo "chan_est seed $$1 failed"; exit 1; }; \
	done

# every sign-off check, then the project's own checks, which run whatever sign-off found
# the checks run four at a time: the two netlist strobe checks took 70 and 129 minutes in Icarus with
# three simulations each (runs/make-signoff-0c67a15.rst), and the other checks fit beside them
CHECK_JOBS ?= 4
signoff: final
	signoff run signoff/jaipur_rx.toml -j $(THREADS) --record; status=$$?; \
		$(MAKE) -k -j $(CHECK_JOBS) --output-sync=target checks || status=1; exit $$status

# hand-off views
# every view comes from the final database, and RUN names the run that built it in each file's note
HANDOFF := $(BUILD)/handoff
RUN ?= commit $(shell git rev-parse --short HEAD), make final
VIEW_ENV = HANDOFF=$(HANDOFF) DATABASE_LABEL="final.odb of $(RUN)" MODE=$$mode CORNER=$$corner

.PHONY: handoff
handoff: final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/verilog $(HANDOFF)/spef $(HANDOFF)/reports $(LOGS)
	cp $(BUILD)/final.gds $(HANDOFF)/gds/jaipur_rx.gds
	for name in final final_powered; do \
		{ echo "// written by flow/final.tcl (write_verilog), final.odb of $(RUN)"; cat $(BUILD)/$$name.v; } \
			> $(HANDOFF)/verilog/$$(echo $$name | sed 's/final/jaipur_rx/').v || exit 1; \
	done
	for corner in ss ff; do \
		sed '1,10s|^\*PROGRAM .*|*PROGRAM "OpenROAD extract_parasitics in flow/final.tcl, final.odb of $(RUN)"|' \
			$(BUILD)/final_$$corner.spef > $(HANDOFF)/spef/jaipur_rx_$$corner.spef || exit 1; \
	done
	HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff.log
	sed -i '1,10s|^\*PROGRAM .*|*PROGRAM "OpenROAD extract_parasitics in flow/handoff.tcl, final.odb of $(RUN)"|' $(HANDOFF)/spef/jaipur_rx_tt.spef
	for mode in func shift; do for corner in ss tt ff; do \
		log=$(LOGS)/handoff_$${mode}_$$corner; \
		$(VIEW_ENV) $(OPENROAD) flow/handoff_sdc.tcl > $$log.sdc.log && \
		$(VIEW_ENV) $(OPENROAD) flow/handoff_sdc_check.tcl > $$log.sdc_check.log && \
		$(VIEW_ENV) $(OPENROAD) flow/timing_model.tcl > $$log.model.log && \
		$(VIEW_ENV) STEP=raise sta -no_init -no_splash -exit flow/model_check.tcl > $$log.raise.log 2>&1 && \
		$(VIEW_ENV) STEP=verify sta -no_init -no_splash -exit flow/model_check.tcl > $$log.verify.log 2>&1 || exit 1; \
		grep -h "^SDC \|^MODEL" $$log.sdc_check.log $$log.raise.log $$log.verify.log; \
	done; done
	$(OPENROAD) -python scripts/integration_tables.py $(BUILD)/final.odb $(HANDOFF) $(HANDOFF)/reports/integration \
		--run "final.odb of $(RUN)" > $(LOGS)/integration_tables.log
	scripts/handoff_manifest.sh $(HANDOFF) "final.odb of $(RUN)" > $(HANDOFF)/MANIFEST

clean:
	rm -rf $(BUILD)

include mk/checks.mk
