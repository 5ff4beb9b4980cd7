.DEFAULT_GOAL := place

include flow/Makefile
include tb/bench.mk
include tb/scan.mk

.PHONY: ci

ci:
	scripts/ci.sh
