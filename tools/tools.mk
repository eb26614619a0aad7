# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 8
DONT_USE_SYNTH := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SDC_HELPER_DIR := /opt/signoff

# layout
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# pictures come from the open tool, which cannot read the router's own database
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash

# equivalence
REF_WRITER ?= gatesyn ref
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 3600
EQCHECK_RUN = tools/eqcheck.sh
# the compare points at which the changed netlist departs from the released one
CHANGE_POINTS_RUN = EQCHECK="$(EQCHECK)" EQCHECK_THREADS=$(EQCHECK_THREADS) tools/change_points.sh

# the Makefile's equivalence target runs this, with the stage in EQUIV_STAGE
EQUIV_RUN = REF_WRITER="$(REF_WRITER)" EQCHECK="$(EQCHECK)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
  EQCHECK_WALL_S=$(EQCHECK_WALL_S) PNR_RUN="$(PNR_RUN)" $(EQCHECK_RUN)

# release equivalence: release 1.2's core RTL against release 1.1's, through release 1.2's netlist
RELEASE_EQUIV_RUN = SYNTH_RUN="$(SYNTH) $(SYNTH_SCRIPT)" REF_WRITER="$(REF_WRITER)" EQCHECK="$(EQCHECK)" \
  EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/release_equivalence.sh

# the same, unit by unit: RELEASE_UNIT_JOBS units at a time, each tool on RELEASE_UNIT_THREADS threads
RELEASE_UNIT_JOBS ?= 4
RELEASE_UNIT_THREADS ?= 1
RELEASE_UNIT_WALL_S ?= 900
RELEASE_UNITS_RUN = SYNTH_RUN="$(SYNTH) $(SYNTH_SCRIPT)" REF_WRITER="$(REF_WRITER)" PORT_WRITER="$(SYNTH) ports" \
  EQCHECK="$(EQCHECK)" RELEASE_UNIT_JOBS=$(RELEASE_UNIT_JOBS) RELEASE_UNIT_THREADS=$(RELEASE_UNIT_THREADS) \
  RELEASE_UNIT_WALL_S=$(RELEASE_UNIT_WALL_S) tools/release_units.sh

# options of the router's own, appended to the commands of the layout scripts
CTS_ARGS ?= -max_skew 0.2
REPAIR_DESIGN_ARGS ?= -case_ports
GRT_ARGS ?=
DRT_ARGS ?=

# simulation: four states, cells from the kit's models with their timing left out
SIM ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
SIM_TOP = --top
SIM_GATE_FLAGS = -nospecify
SIM_INCLUDE = -I
SIM_DEFINE = +define+

# the die's netlist: pads and the core as a black box
SYNTH_CHIP_SCRIPT := tools/synth_chip.tcl
