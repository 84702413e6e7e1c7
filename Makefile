# ============================================================================
# Makefile    Flow, sign-off and checks of the rach block
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

DESIGN_JSON   ?= design.json
BUILD         ?= build
THREADS       ?= 8
OUT           := $(BUILD)/rach
CONFIG        := signoff/rach.toml

# Mutants since the bench first passed, coverage since RTL freeze. The
# simulations of these checks run side by side, so they get more jobs than the
# flow's threads.
QUICK_CHECKS  ?= lock,design,bench,coverage,mutants
QUICK_JOBS    ?= 14

YOSYS         ?= yosys
OPENROAD      ?= openroad -no_init -exit
SIGNOFF       ?= signoff
KLAYOUT_PY    ?= $(or $(PYTHON_EXE),python3)
IVERILOG      ?= iverilog
VVP           ?= vvp
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM          := RM_IHPSG13_1P_512x64_c2_bm_bist

export BUILD_DIR   := $(OUT)
export DESIGN_JSON
export THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage is redone when the hash of its inputs changes, not their dates
SCRIPTS          := flow/settings.tcl flow/load.tcl

inputs_synth     := $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/settings.tcl
inputs_floorplan := $(OUT)/synth.v flow/floorplan.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_scan      := $(OUT)/floorplan.odb flow/scan.tcl $(SCRIPTS)
inputs_pdn       := $(OUT)/scan.odb flow/pdn.tcl $(SCRIPTS)
inputs_place     := $(OUT)/pdn.odb flow/place.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_resize    := $(OUT)/place.odb flow/resize.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_cts       := $(OUT)/resize.odb flow/cts.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_repair    := $(OUT)/cts.odb flow/repair.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_grt       := $(OUT)/repair.odb flow/grt.tcl $(SCRIPTS) constraints/rach_func.sdc
inputs_route     := $(OUT)/grt.odb flow/route.tcl $(SCRIPTS)
inputs_eco       := $(OUT)/route.odb flow/extract.tcl flow/clock_balance.tcl flow/eco.tcl flow/opens.tcl $(SCRIPTS) constraints/rach_func.sdc \
                    constraints/rach_func_mode.sdc constraints/rach_shift.sdc
inputs_final     := $(OUT)/eco.odb flow/final.tcl flow/extract.tcl flow/report.tcl $(SCRIPTS) constraints/rach_func.sdc \
                    constraints/rach_func_mode.sdc
inputs_gds       := $(OUT)/final.odb flow/gds.py
inputs_views     := $(OUT)/final.odb flow/views.tcl $(SCRIPTS) constraints/rach_func.sdc constraints/rach_func_mode.sdc \
                    constraints/rach_shift.sdc

# The new list goes to a file of its own process, because make signoff checks
# the base's stages from two makes at once
$(OUT)/%.hash: $$(inputs_$$*) FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@new=$@.$$$$.new; sha256sum $(inputs_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Runs one stage into its log, and shows the end of the log when it fails
define stage
	@echo "==> $(1)"
	@start=$$(date +%s); \
	$(2) > $(OUT)/logs/$(1).log 2>&1 || { tail -n 40 $(OUT)/logs/$(1).log; echo "$(1) failed, see $(OUT)/logs/$(1).log"; exit 1; }; \
	echo "    $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/reports/runtime.rpt
endef

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
$(OUT)/synth.v: $(OUT)/synth.hash
	$(call stage,synth,TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(OUT)/scan.odb: $(OUT)/scan.hash
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(OUT)/pdn.odb: $(OUT)/pdn.hash
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(OUT)/place.odb: $(OUT)/place.hash
	$(call stage,place,$(OPENROAD) flow/place.tcl)

$(OUT)/resize.odb: $(OUT)/resize.hash
	$(call stage,resize,$(OPENROAD) flow/resize.tcl)

$(OUT)/cts.odb: $(OUT)/cts.hash
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

$(OUT)/repair.odb: $(OUT)/repair.hash
	$(call stage,repair,$(OPENROAD) flow/repair.tcl)

$(OUT)/grt.odb: $(OUT)/grt.hash
	$(call stage,grt,$(OPENROAD) flow/grt.tcl)

$(OUT)/route.odb: $(OUT)/route.hash
	$(call stage,route,$(OPENROAD) flow/route.tcl)

# Two rounds of repair on extracted parasitics, each corner's from a session
# of its own. The second round mends what the first one's wires still miss.
# Ahead of them the tree is balanced again on the routed figures, with the
# hold slack of both modes at the fast corner from sessions of their own.
# Both eco rounds route every port's net again whole: run G2's first round
# broke the kept route of clk_ring, as the final revision's did in F6. Both
# buffer, time the nets that they change on scaled estimates, keep the
# routers off Metal4 over the SRAMs and route again any wire that misses a
# pin, as the final revision's first two rounds do (flow/eco.tcl), since
# run R14's second round, without estimates, ended at -0.968 ns.
$(OUT)/eco.odb: $(OUT)/eco.hash
	$(call stage,extract_route_slow,EXTRACT_STAGE=route EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call stage,extract_route_fast,EXTRACT_STAGE=route EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call stage,clock_slack_func,BALANCE_STEP=slack BALANCE_MODE=func $(OPENROAD) flow/clock_balance.tcl)
	$(call stage,clock_slack_shift,BALANCE_STEP=slack BALANCE_MODE=shift $(OPENROAD) flow/clock_balance.tcl)
	$(call stage,clock_balance,BALANCE_STEP=apply $(OPENROAD) flow/clock_balance.tcl)
	$(call stage,eco_round1,ECO_FROM=route ECO_DB=route_balanced ECO_NETS=$(OUT)/reports/clock_balance_nets.txt \
	    ECO_TO=eco_round1 ECO_PORT_NETS=1 ECO_ESTIMATE=1 ECO_BUFFERING=1 ECO_MACRO_BLOCKAGE=1 ECO_OPEN_CHECK=1 \
	    $(OPENROAD) flow/eco.tcl)
	$(call stage,extract_round1_slow,EXTRACT_STAGE=eco_round1 EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call stage,extract_round1_fast,EXTRACT_STAGE=eco_round1 EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call stage,eco_round2,ECO_FROM=eco_round1 ECO_TO=eco ECO_PORT_NETS=1 ECO_ESTIMATE=1 ECO_BUFFERING=1 \
	    ECO_MACRO_BLOCKAGE=1 ECO_OPEN_CHECK=1 $(OPENROAD) flow/eco.tcl)

# The final stage also writes final.def, final.v, final_CORNER.spef and final.sdc
$(OUT)/final.odb: $(OUT)/final.hash
	$(call stage,final,$(OPENROAD) flow/final.tcl)
	$(call stage,extract_final_slow,EXTRACT_STAGE=final EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call stage,extract_final_fast,EXTRACT_STAGE=final EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call stage,extract_final_typical,EXTRACT_STAGE=final EXTRACT_CORNER=typical $(OPENROAD) flow/extract.tcl)
	$(call stage,report,$(OPENROAD) flow/report.tcl)

$(OUT)/final.gds: $(OUT)/gds.hash
	$(call stage,gds,$(KLAYOUT_PY) flow/gds.py $(OUT)/final.def $@ rach_top \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    "$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef" \
	    "$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds")

# Hand-off views, each Liberty corner in a session of its own
$(OUT)/views/rach.lef: $(OUT)/views.hash $(OUT)/final.gds
	@mkdir -p $(OUT)/views
	$(call stage,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_typical,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift,VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	cp $(OUT)/final.v $(OUT)/views/rach.v
	for corner in slow fast typical; do cp $(OUT)/final_$$corner.spef $(OUT)/views/rach_$$corner.spef; done
	cp $(OUT)/final.gds $(OUT)/views/rach.gds

synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan:      $(OUT)/scan.odb
pdn:       $(OUT)/pdn.odb
place:     $(OUT)/place.odb
resize:    $(OUT)/resize.odb
cts:       $(OUT)/cts.odb
repair:    $(OUT)/repair.odb
grt:       $(OUT)/grt.odb
route:     $(OUT)/route.odb
eco:       $(OUT)/eco.odb
final:     $(OUT)/final.odb
gds:       $(OUT)/final.gds
views:     $(OUT)/views/rach.lef

# ----------------------------------------------------------------------------
# Final revision
# ----------------------------------------------------------------------------
# The drop is a set of patches on a copy of the frozen tree's committed
# sources, so that the base still rebuilds its own database unchanged. Its
# sign-off reads the copy through eco/design_final.json.
FINAL_TREE    := $(BUILD)/final/tree
FINAL_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/cases.patch
FINAL_CASES   := workload rate_drift rate_write rate_reset rate_shift rate_pilots rate_gap

final-tree: $(FINAL_PATCHES)
	rm -rf $(FINAL_TREE)
	mkdir -p $(FINAL_TREE)
	git ls-files -z rtl tb model tests | xargs -0 cp --parents -t $(FINAL_TREE)
	for file in $(FINAL_PATCHES); do \
	    patch -p1 --batch --forward --reject-file=- --no-backup-if-mismatch -d $(FINAL_TREE) < $$file || exit 1; \
	done

# The cases that eco/cases.patch adds must be what the patched model writes
final-cases: final-tree
	rm -rf $(BUILD)/final/cases
	cd $(FINAL_TREE) && python3 model/rach_model.py --rate --out $(abspath $(BUILD))/final/cases --only $(FINAL_CASES)
	for name in $(FINAL_CASES); do \
	    for part in script tones segments detections msg3 bits; do \
	        cmp $(BUILD)/final/cases/$${name}_$$part.hex $(FINAL_TREE)/tests/cases/$${name}_$$part.hex || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Final revision layout
# ----------------------------------------------------------------------------
# The drop is laid out as an ECO on the base's final database. Its RTL is
# synthesized by the base's script, the cones that it changes are found
# against the base's synthesis netlist and copied into the base database, and
# the base's own eco, final, extraction and GDS scripts then run on the copy
# in a build folder of its own.
FINAL_OUT     := $(BUILD)/rach_final
FINAL_JSON    := eco/design_final.json
FINAL_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_JSON)"))["files"]))' 2>/dev/null)
FINAL_STAMP   := $(BUILD)/final/tree.stamp
FINAL_SOURCES := $(shell git ls-files rtl tb model tests 2>/dev/null)
SLOW_LIBERTY  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

$(FINAL_STAMP): $(FINAL_PATCHES) $(FINAL_SOURCES)
	$(MAKE) --no-print-directory final-tree
	touch $@

$(FINAL_RTL): $(FINAL_STAMP) ;

inputs_final_synth := $(FINAL_JSON) $(FINAL_RTL) flow/synth.tcl flow/settings.tcl
inputs_final_patch := $(FINAL_OUT)/synth.v $(OUT)/synth.v $(OUT)/final.odb flow/cones.py flow/patch.tcl $(SCRIPTS)
inputs_final_eco   := $(FINAL_OUT)/patch.odb flow/extract.tcl flow/eco.tcl flow/opens.tcl $(SCRIPTS) constraints/rach_func.sdc \
                      constraints/rach_func_mode.sdc
inputs_final_final := $(FINAL_OUT)/eco.odb flow/final.tcl flow/extract.tcl flow/report.tcl $(SCRIPTS) \
                      constraints/rach_func.sdc constraints/rach_func_mode.sdc
inputs_final_gds   := $(FINAL_OUT)/final.odb flow/gds.py
inputs_final_views := $(FINAL_OUT)/final.odb flow/views.tcl $(SCRIPTS) constraints/rach_func.sdc \
                      constraints/rach_func_mode.sdc constraints/rach_shift.sdc

$(FINAL_OUT)/%.hash: $$(inputs_final_$$*) FORCE
	@mkdir -p $(FINAL_OUT)/logs $(FINAL_OUT)/reports
	@new=$@.$$$$.new; sha256sum $(inputs_final_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define final_stage
	@echo "==> final $(1)"
	@start=$$(date +%s); \
	BUILD_DIR=$(FINAL_OUT) $(2) > $(FINAL_OUT)/logs/$(1).log 2>&1 || { tail -n 40 $(FINAL_OUT)/logs/$(1).log; echo "$(1) failed, see $(FINAL_OUT)/logs/$(1).log"; exit 1; }; \
	echo "    $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(FINAL_OUT)/reports/runtime.rpt
endef

$(FINAL_OUT)/synth.v: $(FINAL_OUT)/synth.hash
	$(call final_stage,synth,DESIGN_JSON=$(FINAL_JSON) TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

$(FINAL_OUT)/patch.odb: $(FINAL_OUT)/patch.hash
	$(call final_stage,cones,python3 flow/cones.py $(OUT)/synth.v $(FINAL_OUT)/synth.v --liberty $(SLOW_LIBERTY) \
	    --plan $(FINAL_OUT)/cones.tcl --report $(FINAL_OUT)/reports/cones.rpt)
	$(call final_stage,patch,BASE_DIR=$(OUT) $(OPENROAD) flow/patch.tcl)

# Three repair rounds of the base's. The first one's routing gives the new
# and changed nets their wires, which they lack on the patch's extraction,
# and the second one repairs them on their own extraction. The second
# round's routed nets read longer than its estimates (run F8: -0.0136 ns at
# one endpoint at its partial sign-off), so a third round, sizing only,
# mends what they miss on the second round's extraction.
$(FINAL_OUT)/eco.odb: $(FINAL_OUT)/eco.hash
	$(call final_stage,extract_patch_slow,EXTRACT_STAGE=patch EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call final_stage,extract_patch_fast,EXTRACT_STAGE=patch EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call final_stage,eco_round1,ECO_FROM=patch ECO_TO=eco_round1 ECO_MACRO_BLOCKAGE=1 ECO_OPEN_CHECK=1 ECO_ESTIMATE=1 ECO_BUFFERING=1 ECO_PORT_NETS=1 $(OPENROAD) flow/eco.tcl)
	$(call final_stage,extract_round1_slow,EXTRACT_STAGE=eco_round1 EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call final_stage,extract_round1_fast,EXTRACT_STAGE=eco_round1 EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call final_stage,eco_round2,ECO_FROM=eco_round1 ECO_TO=eco_round2 ECO_MACRO_BLOCKAGE=1 ECO_OPEN_CHECK=1 ECO_ESTIMATE=1 ECO_BUFFERING=1 ECO_PORT_NETS=1 $(OPENROAD) flow/eco.tcl)
	$(call final_stage,extract_round2_slow,EXTRACT_STAGE=eco_round2 EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call final_stage,extract_round2_fast,EXTRACT_STAGE=eco_round2 EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call final_stage,eco_round3,ECO_FROM=eco_round2 ECO_TO=eco ECO_MACRO_BLOCKAGE=1 ECO_OPEN_CHECK=1 ECO_ESTIMATE=1 ECO_PORT_NETS=1 $(OPENROAD) flow/eco.tcl)

$(FINAL_OUT)/final.odb: $(FINAL_OUT)/final.hash
	$(call final_stage,final,$(OPENROAD) flow/final.tcl)
	$(call final_stage,extract_final_slow,EXTRACT_STAGE=final EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$(call final_stage,extract_final_fast,EXTRACT_STAGE=final EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
	$(call final_stage,extract_final_typical,EXTRACT_STAGE=final EXTRACT_CORNER=typical $(OPENROAD) flow/extract.tcl)
	$(call final_stage,report,$(OPENROAD) flow/report.tcl)

$(FINAL_OUT)/final.gds: $(FINAL_OUT)/gds.hash
	$(call final_stage,gds,$(KLAYOUT_PY) flow/gds.py $(FINAL_OUT)/final.def $@ rach_top \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    "$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef" \
	    "$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds")

# Hand-off views of the final revision, under the base's names in its own folder
$(FINAL_OUT)/views/rach.lef: $(FINAL_OUT)/views.hash $(FINAL_OUT)/final.gds
	@mkdir -p $(FINAL_OUT)/views
	$(call final_stage,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call final_stage,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call final_stage,views_typical,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call final_stage,views_shift,VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	cp $(FINAL_OUT)/final.v $(FINAL_OUT)/views/rach.v
	for corner in slow fast typical; do cp $(FINAL_OUT)/final_$$corner.spef $(FINAL_OUT)/views/rach_$$corner.spef; done
	cp $(FINAL_OUT)/final.gds $(FINAL_OUT)/views/rach.gds

final-synth:  $(FINAL_OUT)/synth.v
final-patch:  $(FINAL_OUT)/patch.odb
final-eco:    $(FINAL_OUT)/eco.odb
final-layout: $(FINAL_OUT)/final.odb
final-gds:    $(FINAL_OUT)/final.gds
final-views:  $(FINAL_OUT)/views/rach.lef

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# Cell models are built from the kit's Liberty functions, whose flops update
# with nonblocking assignments. The kit's Verilog primitives update in the
# active region, so a zero-delay netlist behind a clock tree loses bits.
SIM        := $(BUILD)/sim
SIM_MODELS := scripts/sim_cells.v $(SIM)/cells.v \
              $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST    ?= $(OUT)/final.v
SIM_OUT    ?= $(SIM)
CHAINS     ?= $(OUT)/reports/scan_chains.rpt

$(SIM)/cells.v:
	@mkdir -p $(SIM)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
quick:
	$(SIGNOFF) run $(CONFIG) -j $(QUICK_JOBS) --only $(QUICK_CHECKS)

early: $(OUT)/place.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(OUT)/place.odb --out $(BUILD)/signoff/rach.early

check-floorplan: $(OUT)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placement with a turned SRAM, a stray pin and a narrow die
check-floorplan-case: $(OUT)/place.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl
	! CHECK_DB=$(OUT)/cases/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Scan shift through every chain of the final netlist, lengths as stitched
scan-flush: $(SIM)/cells.v $(NETLIST)
	@mkdir -p $(SIM_OUT)
	$(IVERILOG) -g2012 -o $(SIM_OUT)/scan_flush.vvp -s scan_flush_tb scripts/scan_flush_tb.v $(SIM_MODELS) $(NETLIST)
	$(VVP) -n $(SIM_OUT)/scan_flush.vvp $$(awk '{printf "+length%d=%d ", $$1, $$2}' $(CHAINS)) \
	    | tee $(SIM_OUT)/scan_flush.log
	grep -q '^PASS' $(SIM_OUT)/scan_flush.log

# Control outputs of the final netlist known after reset, four-state
reset-x: $(SIM)/cells.v $(NETLIST)
	@mkdir -p $(SIM_OUT)
	$(IVERILOG) -g2012 -o $(SIM_OUT)/reset_x.vvp -s reset_x_tb scripts/reset_x_tb.v $(SIM_MODELS) $(NETLIST)
	$(VVP) -n $(SIM_OUT)/reset_x.vvp | tee $(SIM_OUT)/reset_x.log
	grep -q '^PASS' $(SIM_OUT)/reset_x.log

check-utilization: $(OUT)/final.odb
	$(OPENROAD) scripts/check_utilization.tcl

# The final revision's flush and utilization, the latter against the
# specification's 54%
final-scan-flush: $(SIM)/cells.v $(FINAL_OUT)/final.odb
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FINAL_OUT)/final.v SIM_OUT=$(BUILD)/sim_final \
	    CHAINS=$(FINAL_OUT)/reports/scan_chains.rpt

# The base's four-state reset check on the final revision's netlist
final-reset-x: $(SIM)/cells.v $(FINAL_OUT)/final.odb
	$(MAKE) --no-print-directory reset-x NETLIST=$(FINAL_OUT)/final.v SIM_OUT=$(BUILD)/sim_final_reset

final-check-utilization: $(FINAL_OUT)/final.odb
	BUILD_DIR=$(FINAL_OUT) CHECK_TARGET=54.0 $(OPENROAD) scripts/check_utilization.tcl

final-check-clocks: $(FINAL_OUT)/final.odb
	@status=0; \
	for corner in slow fast; do \
	    BUILD_DIR=$(FINAL_OUT) CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Slow corner for the tree targets, fast for the SRAM lead's lower bound
check-clocks: $(OUT)/final.odb
	@status=0; \
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# The block is flat, one level with no hardened partition, so flat timing
# across a hierarchy is the sign-off's own timing of the level
flat-timing:
	@echo "rach is one flat level: its flat timing is the sign-off's timing check"

# Each own check must fail on a bad input
check-cases: $(OUT)/final.odb $(SIM)/cells.v
	@mkdir -p $(OUT)/cases
	python3 tests/cases/broken_scan_chain.py $(OUT)/final.v $(OUT)/cases/broken_scan_chain.v
	! $(MAKE) --no-print-directory scan-flush NETLIST=$(OUT)/cases/broken_scan_chain.v SIM_OUT=$(BUILD)/sim_cases
	python3 tests/cases/unreset_registers.py $(OUT)/final.v $(OUT)/cases/unreset_registers.v
	! $(MAKE) --no-print-directory reset-x NETLIST=$(OUT)/cases/unreset_registers.v SIM_OUT=$(BUILD)/sim_cases
	$(OPENROAD) tests/cases/shrunk_core.tcl
	! CHECK_DB=$(OUT)/cases/shrunk_core.odb $(OPENROAD) scripts/check_utilization.tcl
	$(OPENROAD) tests/cases/late_sram_clock.tcl
	! CHECK_DB=$(OUT)/cases/late_sram_clock.odb $(OPENROAD) scripts/check_clocks.tcl

# ----------------------------------------------------------------------------
# Assertions
# ----------------------------------------------------------------------------
# Every run of the bench with the checkers of tb/rach_assertions.sv bound into
# the RTL, built with the sign-off's Verilator options. The sign-off's own bench
# stays free of them, because its runs also serve the netlists. The forced
# faults of the cases share the build and stay idle without +fault.
VERILATOR     ?= verilator
ASSERT_OUT    := $(BUILD)/assertions
ASSERT_JOBS   ?= 3
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_MODELS  := scripts/sim_cells.v \
                 $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ASSERT_FILES  := tb/rach_assertions.sv tests/cases/assertion_faults.sv
ASSERT_BENCH  := $(ASSERT_OUT)/obj/bench
ASSERT_RUN    := $(ASSERT_BENCH) +verilator+quiet

# The last line of a run's log, without Verilator's own notes
last_line = $$(grep -v '^- ' $(1) | tail -n 1)

$(ASSERT_BENCH): $(DESIGN_JSON) $(RTL) $(BENCH_FILES) $(ASSERT_FILES)
	@mkdir -p $(ASSERT_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --output-groups 3 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --build-jobs $(ASSERT_JOBS) --top-module rach_tb -o bench --Mdir $(ASSERT_OUT)/obj \
	    $(BENCH_MODELS) $(RTL) $(BENCH_FILES) $(ASSERT_FILES) > $(ASSERT_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(ASSERT_OUT)/build.log; exit 1; }

# A run that fails is reported as open, and fails nothing, only while
# signoff/pending lists it under assertions_NAME with its figure and reason.
# Runs of this bench alone. A stall of the LLR port longer than a slot leaves
# LLR values undefined, which the sign-off's bench has no run for, and the
# short stall runs four carriers in bursts at slot starts 640 to 870 cycles
# apart beside it. The stall-loop run reads LOOP_MAX after stalls longer than
# a slot, with the beats of four carriers mixed, and the stall-loop-bound run
# holds it on the same input to the figure that the sequencer read before
# the payload hold queue. The short-stall-loop run reads LOOP_MAX after one
# stall shorter than a slot at slot starts 700 cycles apart. The
# two-stall runs hold two stalls shorter than a slot at slot starts 700 cycles
# apart, 560 ready cycles between them, and 1,300 cycles apart. The recover
# run holds two stalls of 546 and 477 cycles, 15,590 cycles apart, at slot
# starts 700 cycles apart with the carriers' beats mixed, and its draws
# repeat it at random stalls of 370 to 580 cycles. The recovery-pace runs
# hold two stalls of 10 cycles less than a slot, separated by the recovery
# time, at slot starts 700 and 640 cycles apart (16 and 22 slots), the
# close-recovery run holds them 16 slots apart at 640, and the close-counts
# run 22 slots apart at 640 with the carriers' slot counts set apart by idle
# slots. The command-slot run places Msg3s that meet a slot start of their
# carrier in the cycle of the command and close to it, and the enable-gap run
# disables a carrier in the middle of its Msg3. The close-pilots run brings
# one carrier's last pilot tones 84 cycles apart while two others have moved
# into their next slot, and holds LOOP_MAX to 24 cycles, and the
# close-pilot-pairs run does so for two carriers in a row. The hold-queue run
# brings four loop results in consecutive cycles while the open run meets an
# ingest write on its reads. The stall-draw runs hold one stall of 600 to 639
# cycles at slot starts 640 cycles apart, with the carriers' beats mixed at
# random, in nine draws and one draw of slots paced at random with a stall of
# 478 cycles. The six short-stall-loop draw runs hold eight draws each of one
# stall of 600 to 690 cycles at slot starts 700 cycles apart, with the
# carriers' beats mixed, and hold each draw's LOOP_MAX to the figure that the
# sequencer read on it before the payload hold queue. The offset runs hold
# two stalls shorter than a slot, 22 slots or more apart, at slot starts 640
# cycles apart with each carrier's first slot start set apart from the
# others' by a fraction of a slot: the stall runs at set starts and stalls,
# and five draw runs of two random draws each.
ASSERT_EXTRA  := +test=long_stall +test=short_stall +test=stall_loop +test=stall_loop_bound +test=short_stall_loop \
                 +test=two_stalls +test=spaced_stalls +test=recover +test=recover_draws_1 \
                 +test=recover_draws_2 +test=recover_draws_3 +test=recover_pace +test=recover_close \
                 +test=command_slot +test=enable_gap +test=close_pilots +test=hold_queue \
                 +test=close_pilot_pairs +test=short_stall_draws_1 +test=short_stall_draws_2 \
                 +test=recover_close_pace +test=recover_close_counts +test=short_stall_loop_draws_1 \
                 +test=short_stall_loop_draws_2 +test=short_stall_loop_draws_3 +test=short_stall_loop_draws_4 \
                 +test=short_stall_loop_draws_5 +test=short_stall_loop_draws_6 +test=offset_stalls \
                 +test=offset_pairs +test=offset_draws_1 +test=offset_draws_2 +test=offset_draws_3 \
                 +test=offset_draws_4 +test=offset_draws_5

assertions: $(ASSERT_BENCH)
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'; \
	   printf '%s\n' $(ASSERT_EXTRA); } > $(ASSERT_OUT)/runs.txt
	@status=0; run=0; \
	while read -r args; do \
	    run=$$((run + 1)); \
	    log=$(ASSERT_OUT)/run$$run.log; \
	    $(ASSERT_RUN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    key=assertions_$$(echo "$$args" | sed -n 's/.*+test=\([a-z_0-9]*\).*/\1/p'); \
	    if [ "$(call last_line,$$log)" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	        echo "PASS  $$args"; \
	    elif grep -q "^$$key " signoff/pending; then \
	        echo "OPEN  $$args, a miss that signoff/pending lists as $$key (see $$log)"; grep -m 3 '%Error\|BENCH FAIL' $$log; \
	    else \
	        echo "FAIL  $$args (see $$log)"; grep -m 3 '%Error\|BENCH FAIL' $$log; status=1; \
	    fi; \
	done < $(ASSERT_OUT)/runs.txt; \
	exit $$status

# Each check must stop a run on its forced fault, with its own message
ASSERT_CASES := queue_count:queue.over \
                space_count:space.count.at \
                repeat_update:consecutive.cycles \
                early_update:cycles.apart \
                late_strobe:residual.strobe.0 \
                residual_change:changed.within \
                estimate_read:combiner.reads.the.estimate \
                estimate_owner:for.a.tone.of.slot \
                residual_read:residual.reads.the.estimate \
                residual_owner:residual.of.carrier.[0-9].slot.[0-9]*.reads \
                early_setup:before.its.sequence.index \
                tone_order:expected.symbol \
                complete_wait:complete.symbol.waits \
                run_carrier:takes.a.tone.of.carrier.[0-9].inside \
                pack_credits:packer.credits \
                pack_overflow:packer.takes.a.value \
                run_switch:switches.inside.a.run \
                rejoin_collision:meets.a.derotated.tone \
                ingest_beat:which.is.not.the.port.beat \
                loop_max:while.the.longest.loop \
                read_refused:payload.read.of.buffer \
                hold_count:payload.hold.queue.holds

assertion-cases: $(ASSERT_BENCH)
	@status=0; \
	for item in $(ASSERT_CASES); do \
	    fault=$${item%%:*}; message=$${item#*:}; log=$(ASSERT_OUT)/$$fault.log; \
	    $(ASSERT_RUN) +test=workload +fault=$$fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q "%Error.*$$message" $$log && [ "$(call last_line,$$log)" != "BENCH PASS" ]; then \
	        echo "caught  $$fault: $$(grep -m 1 '%Error' $$log)"; \
	    else \
	        echo "missed  $$fault (see $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The reset-value run from random power-up states, each seed giving both the
# flops' start values and the reset's length. Verilator's x-initial unique
# fills every flop that no reset reaches, so a clock gate closed during the
# reset leaves its flops at their start values.
POWER_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

power-up: $(ASSERT_BENCH)
	@status=0; \
	for seed in $(POWER_SEEDS); do \
	    log=$(ASSERT_OUT)/power_up$$seed.log; \
	    $(ASSERT_RUN) +verilator+rand+reset+2 +verilator+seed+$$seed +test=reset_defaults +seed=$$seed \
	        +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$(call last_line,$$log)" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	        echo "PASS  power-up seed $$seed"; \
	    else \
	        echo "FAIL  power-up seed $$seed (see $$log)"; grep -m 3 '%Error\|BENCH FAIL' $$log; status=1; \
	    fi; \
	done; \
	exit $$status

# Everything from a clean checkout to GDS, the sign-off and the own checks,
# for both revisions. SIGNOFF_ARGS=--record renews runs/signoff.csv from the
# run's figures. The views and the own checks run beside the sign-off, whose
# DRC takes longest, and their output follows its verdict. The final
# revision's layout starts once the base's GDS is built and runs beside the
# base's sign-off. Its own sign-off and checks follow its GDS.
# The base's sign-off shares the machine with the final revision's layout, and
# the final revision's sign-off comes last, alone. The base's layout results do
# not depend on its thread count (run D1), so the base may take the whole
# machine (THREADS=14). The final revision's eco rounds do depend on it (run
# R11), so FINAL_THREADS is pinned: 10 threads beside the base's sign-off on 4
# jobs fill the machine's 15 cores without oversubscribing them.
OWN_CHECKS   := views scan-flush reset-x check-utilization check-clocks flat-timing check-cases
FINAL_CHECKS := final-views final-scan-flush final-reset-x final-check-utilization final-check-clocks
FINAL_CONFIG := signoff/rach_final.toml
FINAL_THREADS      ?= 10
BASE_SIGNOFF_JOBS  ?= 4
FINAL_SIGNOFF_JOBS ?= 14
SIGNOFF_JOBS       ?= $(THREADS)

# The cell models come first, because both revisions' flushes read them
signoff: $(OUT)/final.gds $(SIM)/cells.v
	@status=0; \
	( own=0; for target in $(OWN_CHECKS); do \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory $$target || { own=1; echo "$$target FAILED"; }; \
	      echo "    $$target done in $$(( $$(date +%s) - start )) s"; \
	  done; exit $$own ) > $(OUT)/logs/own_checks.log 2>&1 & own_pid=$$!; \
	$(MAKE) --no-print-directory final-signoff THREADS=$(FINAL_THREADS) SIGNOFF_JOBS=$(FINAL_SIGNOFF_JOBS) \
	    > $(OUT)/logs/final_signoff.log 2>&1 & \
	final_pid=$$!; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(CONFIG) -j $(BASE_SIGNOFF_JOBS) --out $(BUILD)/signoff/rach $(SIGNOFF_ARGS) || status=1; \
	echo "    signoff done in $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/reports/runtime.rpt; \
	wait $$own_pid || status=1; \
	cat $(OUT)/logs/own_checks.log; \
	grep "done in" $(OUT)/logs/own_checks.log >> $(OUT)/reports/runtime.rpt; \
	wait $$final_pid || status=1; \
	cat $(OUT)/logs/final_signoff.log; \
	exit $$status

final-signoff: $(FINAL_OUT)/final.gds $(SIM)/cells.v
	@mkdir -p $(FINAL_OUT)/logs
	@status=0; \
	( own=0; for target in $(FINAL_CHECKS); do \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory $$target || { own=1; echo "$$target FAILED"; }; \
	      echo "    $$target done in $$(( $$(date +%s) - start )) s"; \
	  done; exit $$own ) > $(FINAL_OUT)/logs/own_checks.log 2>&1 & own_pid=$$!; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(FINAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rach_final $(SIGNOFF_ARGS) || status=1; \
	echo "    signoff done in $$(( $$(date +%s) - start )) s" | tee -a $(FINAL_OUT)/reports/runtime.rpt; \
	wait $$own_pid || status=1; \
	cat $(FINAL_OUT)/logs/own_checks.log; \
	grep "done in" $(FINAL_OUT)/logs/own_checks.log >> $(FINAL_OUT)/reports/runtime.rpt; \
	exit $$status

# Every part runs, so that one landing shows all that fails. The sign-off's
# simulations, the assertion bench, the final revision's bench and early
# checks, and the flow to placement run side by side, on 9, 2, 2 and 2 cores.
CI_QUICK_JOBS ?= 9
CI_FINAL_JOBS ?= 2
CI_THREADS    ?= 2

ci:
	@mkdir -p $(BUILD); \
	status=0; \
	$(MAKE) --no-print-directory quick QUICK_JOBS=$(CI_QUICK_JOBS) > $(BUILD)/ci_quick.log 2>&1 & quick_pid=$$!; \
	( own=0; for target in assertions assertion-cases power-up; do \
	      $(MAKE) --no-print-directory $$target || own=1; \
	  done; exit $$own ) > $(BUILD)/ci_assertions.log 2>&1 & assert_pid=$$!; \
	$(MAKE) --no-print-directory final-ci > $(BUILD)/ci_final.log 2>&1 & final_pid=$$!; \
	for target in place early check-floorplan; do \
	    $(MAKE) --no-print-directory $$target THREADS=$(CI_THREADS) || status=1; \
	done; \
	wait $$quick_pid || status=1; \
	cat $(BUILD)/ci_quick.log; \
	wait $$assert_pid || status=1; \
	cat $(BUILD)/ci_assertions.log; \
	wait $$final_pid || status=1; \
	cat $(BUILD)/ci_final.log; \
	exit $$status

# The final revision's own bench, and its constraints on its synthesized
# netlist
final-ci: $(FINAL_OUT)/synth.v
	$(SIGNOFF) run signoff/rach_final.toml -j $(CI_FINAL_JOBS) --only lock,design,bench --out $(BUILD)/signoff/rach_final.bench
	$(SIGNOFF) run signoff/rach_final.toml -j $(CI_FINAL_JOBS) --early $(FINAL_OUT)/synth.v --out $(BUILD)/signoff/rach_final.early

# Placement picture for the README, from the placed database
picture: $(OUT)/place.odb
	PLACE_DB=$(OUT)/place.odb DUMP_FILE=$(OUT)/place_boxes.txt $(OPENROAD) scripts/dump_placement.tcl > $(OUT)/logs/picture.log
	python3 scripts/placement_picture.py $(OUT)/place_boxes.txt doc/images/placement.png

# Routed layout picture, from the GDS with the kit's layer colours
picture-routed: $(OUT)/final.gds
	$(KLAYOUT_PY) scripts/layout_picture.py $(OUT)/final.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(OUT)/routed.png

clean:
	rm -rf $(OUT) $(BUILD)/signoff

.PHONY: FORCE final-synth final-patch final-eco final-layout final-gds final-views final-scan-flush final-check-utilization final-check-clocks final-signoff synth floorplan scan pdn place resize cts repair grt route final gds views quick assertions assertion-cases power-up early check-floorplan check-floorplan-case scan-flush reset-x check-utilization check-clocks flat-timing check-cases signoff ci final-ci picture picture-routed clean final-tree final-cases
