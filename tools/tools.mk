# Tool commands, and the flow variables that name them

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTHESIS ?= gatesyn
LAYOUT ?= $(shell command -v laypnr)
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# The stock flow runs on the layout tool.
export OPENROAD_EXE := $(LAYOUT)

# $(call synthesize,TOP,SOURCES,SDC,OUT_DIR,LIBS,DONT_USE,THREADS)
# Writes OUT_DIR/TOP.v, the stages for the equivalence check and the reports.
synthesize = rm -rf $(4) && mkdir -p $(4) && \
	DESIGN_NAME=$(1) VERILOG_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) \
	SYNTH_LIBS="$(5)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(6)" \
	SYNTH_TIE_LOW="$(KIT_TIE_LOW)" SYNTH_TIE_HIGH="$(KIT_TIE_HIGH)" \
	SYNTH_THREADS=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) $(TOOLS_DIR)/synthesis.tcl > $(4)/synthesis.log 2>&1

# $(call clock_tree_args,BUFFERS,SKEW,SLEW)
# Options of the layout tool's tree builder: its cells, and bounds on the skew
# and on the slew at the register pins, in the library's time unit. Without the
# bound on skew it spends skew on data paths.
clock_tree_args = -buf_list {$(1)} -sink_clustering_enable -repair_clock_nets \
	-max_skew $(2) -max_slew $(3)

# $(call run_layout,SCRIPT,LOG)
# A Tcl script of OpenROAD commands on the layout tool.
run_layout = $(LAYOUT) -exit $(1) > $(2) 2>&1

# $(call prove_equal,TOP,SOURCES,NETLIST,STAGES,LIBS,WORK_DIR)
# The netlist against the RTL with scan_en held low and the scan outputs taken off both.
prove_equal = $(TOOLS_DIR)/equivalence.sh $(1) "$(2)" $(3) $(4) "$(5)" $(6)
