# synthesis
SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)

# place and route, OpenROAD's command line and Tcl
PNR           := laypnr
PNR_THREADS   := 4
PNR_CMD        = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# simulation
SIM           := poppy
SIM_THREADS   := 4
SIM_CMD        = $(SIM) sim --threads $(SIM_THREADS)

# equivalence
EQUIV         := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL    := 1200
EQUIV_CMD      = $(EQUIV) --threads $(EQUIV_THREADS)

# a netlist against the RTL, with the reference written by synthesis
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RTL_CMD  = bash $(EQUIV_SCRIPT) synth=$(SYNTH) check=$(EQUIV) \
	threads=$(EQUIV_THREADS) wall=$(EQUIV_WALL)

# synthesis log lines with cells, area and the estimated slack
SYNTH_SUMMARY  = grep -E '\[FLOW-04[0-2]\]'

# the four-state check after reset, with the kit's behavioural SRAM model
SIM_FOUR_STATE = $(SIM_CMD) -DFUNCTIONAL --seed 1 --top

# a gate netlist from X with the kit's cell models, their timing left out
SIM_GATES      = $(SIM_CMD) -nospecify -DFUNCTIONAL --seed 1 --top
