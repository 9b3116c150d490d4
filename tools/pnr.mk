# Place-and-route tool invocation

PNR_VERSION := laypnr 0.25.0
PNR := laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)

# Steps of the layout scripts that use the router's own commands
FLOW_HOOKS := tools/flow_hooks.tcl
