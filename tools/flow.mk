# Place and route: laypnr running the stock OpenROAD flow scripts

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 8

# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps, routing reserve
# included). The levels' CTS_ARGS append this. It goes to the stock flow through the
# environment, because the flow command is also split into words by shell loops.
export CTS_TOOL_ARGS := -max_skew 30

# the stock flow's make, with laypnr in place of openroad
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
