# Tool commands of the flow
#
# Only this folder names the tools; every other fragment calls them through
# these variables.

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck
