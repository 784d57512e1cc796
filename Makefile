# Blackcap-RMS

.PHONY: all
all: place

include flow/flow.mk
include flow/post.mk
include flow/netsim.mk
include ci.mk
