include tools/tools.mk

TOP        := vtu
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC   := constraints/vtu_func.sdc
CONFIG     := signoff/vtu.toml

SYNTH_DIR   := build/synth
SIGNOFF_DIR := build/signoff
NETLIST     := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth early validate signoff-design signoff-function signoff bench xcheck ci clean-synth

all: synth

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) constraints/vtu.sdc design.json $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_CMD) top=$(TOP) out=$(SYNTH_DIR) sdc=$(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.rpt

# sign-off, each run in its own folder because a run empties it first
validate:
	signoff validate $(CONFIG)

# the early check runs on the placed layout, once its scan ports are stitched
early: build/layout/6_dplace.odb
	signoff run $(CONFIG) --early build/layout/6_dplace.def --out $(SIGNOFF_DIR)/early

signoff-design:
	signoff run $(CONFIG) --only lock,design --out $(SIGNOFF_DIR)/design

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/function

signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_DIR)/full

# testbench runs
bench:
	@echo "bench: the testbench command line is not set yet"; exit 1

xcheck:
	@echo "xcheck: the X-propagation testbench command line is not set yet"; exit 1

# continuous integration
ci:
	$(MAKE) --keep-going validate signoff-function synth layout-ci early

clean-synth:
	rm -rf $(SYNTH_DIR)

-include flow/layout.mk

# layout picture for a run record, scaled down
RUN ?= latest
record-picture: build/layout/vtu_place.png
	convert $< -resize 900x -colors 64 runs/img/$(RUN)_placed.png
include flow/equiv.mk
