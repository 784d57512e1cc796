# Blackcap-RMS

.PHONY: all
all: place

include flow/flow.mk
include ci.mk
