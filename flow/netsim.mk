# Blackcap-RMS netlist simulations on the final netlist
#
# Each target reads build/flow/views/blackcap_rms.v as it is and builds
# nothing before it, so that a failure points at the netlist. The -bad
# targets pass only when the check fails on a faulty input.

NETSIM_NETLIST ?= build/flow/views/blackcap_rms.v
NETSIM_CHAINS ?= build/flow/reports/scan_chains.txt

.PHONY: chain-flush chain-flush-bad netlist-latency netlist-latency-bad netlist-latency-error-bad

# Flush every scan chain from a random start state
chain-flush:
	sh tests/run_chain_flush.sh $(NETSIM_NETLIST) $(NETSIM_CHAINS)

# Show that the flush fails on a short chain list and on swapped links
chain-flush-bad:
	sh tests/run_chain_flush.sh --bad $(NETSIM_NETLIST) $(NETSIM_CHAINS)

# Measure the engine latency and check the records of a case
netlist-latency:
	sh tests/run_netlist_latency.sh $(NETSIM_NETLIST)

# Show that the latency check fails when it expects 8 cycles
netlist-latency-bad:
	sh tests/run_netlist_latency.sh --bad $(NETSIM_NETLIST)

# Show that the latency check fails on an Icarus error in the compile and in the run
netlist-latency-error-bad:
	sh tests/run_netlist_latency.sh --bad-error $(NETSIM_NETLIST)
