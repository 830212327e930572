THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci signoff clean

all: lane-place top-place

include $(sort $(wildcard mk/*.mk))

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/lw_lane build/ludwigite build/signoff
