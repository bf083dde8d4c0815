# synthesis, place and route, simulation and equivalence, with their fixed options

THREADS ?= 4

# gatesyn, driven by the project's synthesis script
SYNTH = gatesyn tools/synth.tcl -threads $(THREADS)

# laypnr takes OpenROAD's commands; the checked form stops where a name in the constraints
# matches nothing, or where anything else is dropped or guessed
PNR = PNR_HOOKS=tools/hooks.tcl laypnr -threads $(THREADS) -exit
PNR_CHECKED = PNR_HOOKS=tools/hooks.tcl laypnr --no-guess -threads $(THREADS) -exit
# the hooks that both commands source, among each layout stage's inputs
PNR_HOOK_FILES = tools/hooks.tcl

# poppy runs testbenches in four states
SIM = poppy sim

# sets a top-level parameter, followed by NAME=VALUE
SIM_PARAMETER = -G

# a module that starts from random two-state values in place of unknowns, as a free-running
# register does at power-up
SIM_POWER_UP = --two-state=random:1 --two-state-module

# the same part starting from all ones
SIM_ALL_ONES = --two-state=1 --two-state-module

# eqcheck, behind a script that writes the reference and the job
EQUIV = tclsh tools/eqcheck/equiv.tcl -threads $(THREADS)
EQUIV_FILES = tools/eqcheck/equiv.tcl tools/eqcheck/job.yaml.in
