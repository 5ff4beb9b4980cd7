.DEFAULT_GOAL := place

include flow/Makefile
include tb/bench.mk
include tb/scan.mk
include eco/eco1.mk

.PHONY: ci

ci:
	scripts/ci.sh
