# Scan shift simulation with Poppy, included by tests/scan_shift/scan_shift.mk

SCAN_SIM_THREADS ?= 4
SCAN_SIM_VERSION = $(shell poppy --version 2>/dev/null)

# scan_sim FILE_LIST TOP SEED INCLUDE_DIR
# The kit's cell models run without their specify blocks and start from X.
scan_sim = poppy sim -f $(1) --top $(2) --seed $(3) -I $(4) -nospecify --timescale 1ns/1ps \
	--threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
