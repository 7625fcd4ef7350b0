# Marooner-TDU
.PHONY: all test model signoff clean

all: test

include tools/tools.mk
include flow/flow.mk
