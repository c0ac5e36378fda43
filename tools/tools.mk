# Tool commands for every stage; the rest of the build names no tool directly
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/scan.mk
include tools/proof.mk
include tools/exact.mk
