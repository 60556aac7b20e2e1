# Tool invocations for the Makefile. Every command line of the synthesis, layout and
# equivalence tools stands here, so that a change of tools touches only this folder.

THREADS ?= 8

# $(call synthesize,NETLIST,SDC,RTL_FILES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(TOP) $(1) $(2) $(dir $(1))reports $(3) \
	> $(dir $(1))logs/1_synth.log 2>&1 || { tail -20 $(dir $(1))logs/1_synth.log; false; }

# $(call synthesize_by_module,NETLIST,SDC,RTL_FILES): the same with modules kept, for cell counts by module
synthesize_by_module = BY_MODULE=1 THREADS=$(THREADS) gatesyn tools/synth.tcl $(TOP) $(1) $(2) $(dir $(1))reports $(3) \
	> $(dir $(1))synth_by_module.log 2>&1 || { tail -20 $(dir $(1))synth_by_module.log; false; }

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) \
	> $(FLOW_OUT)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(2).log; false; }

SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version
EQUIVALENCE_VERSION = eqcheck --version
