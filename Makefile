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

# Add ,mutants once the testbench passes
QUICK_CHECKS  ?= lock,design,bench

YOSYS         ?= yosys
OPENROAD      ?= openroad -no_init -exit
SIGNOFF       ?= signoff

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

$(OUT)/%.hash: $$(inputs_$$*) FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan:      $(OUT)/scan.odb
pdn:       $(OUT)/pdn.odb
place:     $(OUT)/place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
quick:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(QUICK_CHECKS)

early: $(OUT)/place.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(OUT)/place.odb --out $(BUILD)/signoff/rach.early

check-floorplan: $(OUT)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placement with a turned SRAM and a stray pin
check-floorplan-case: $(OUT)/place.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl
	! CHECK_DB=$(OUT)/cases/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Every part runs, so that one landing shows all that fails
ci:
	@status=0; \
	for target in quick place early check-floorplan; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Placement picture for the README, from the placed database
picture: $(OUT)/place.odb
	PLACE_DB=$(OUT)/place.odb DUMP_FILE=$(OUT)/place_boxes.txt $(OPENROAD) scripts/dump_placement.tcl > $(OUT)/logs/picture.log
	python3 scripts/placement_picture.py $(OUT)/place_boxes.txt doc/images/placement.png

clean:
	rm -rf $(OUT) $(BUILD)/signoff

.PHONY: FORCE synth floorplan scan pdn place quick early check-floorplan check-floorplan-case ci picture clean
