# Tool commands of the flow; the rest of the build names only these variables
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
THREADS  ?= 4
