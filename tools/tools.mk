# Tool commands

SYNTH_EXE := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
SIMULATOR_EXE := poppy
EQUIVALENCE_EXE := eqcheck

# Synthesis by script, settings from the environment
synthesize = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_EFFORT := 2

# Setup uncertainty for synthesis: the specification's 27 ps and 60 ps for scan flops and placement
SYNTH_SETUP_UNCERTAINTY := 87

# Stock flow stages and stand-alone layout sessions on the router
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER_EXE)

# Settings of the router's own for the repair and hold measurement sessions
FLOW_TOOL_ENV = ROUTER_TIMING_HOOK=$(PROJECT_ROOT)/tools/timing.tcl
router = $(ROUTER_EXE) -no_splash -threads $(THREADS) -exit

# Abstract of the hand-off views, with the router's edge detail
VIEW_ABSTRACT_HOOK = $(PROJECT_ROOT)/tools/abstract_lef.tcl
