# Commands of the synthesis, layout and equivalence tools. The Makefile runs every step
# through these variables and knows no tool by name.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis: tools/synth.tcl with DESIGN, RTL_FILES, SDC_FILE, LIB_FILES, LEF_FILES,
# BLACKBOXES, DONT_USE, THREADS and OUT_DIR in the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# layout: one flow script a run, in OpenROAD's commands
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# equivalence: a job file, run in its own folder
EQUIVALENCE = $(EQCHECK) --config

# the layout tool's own settings for a level, sourced by flow/setup.tcl where a file exists
LAYOUT_HOOKS := tools/hooks
export LAYOUT_HOOKS
