# ===========================================================================
# timed_sim.mk : simulator and SDF options of the timed netlist runs
# ===========================================================================

# ---------------------------------------------------------------------------
# SDF writer
# ---------------------------------------------------------------------------

# The place-and-route tool writes 0 for the arcs that timing leaves out, such
# as reset to Q of every flop, unless it is told to work them out.
SDF_ARGS = -compute_unused_arcs
export SDF_ARGS

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# $(call run_timed_simulation,SDF,SCOPE,VIOLATIONS,TOPS,CELL_MODELS) takes
# the design files and plusargs behind it. The SDF's maximum values are
# annotated. Notifiers are made to inject unknowns, because the simulator
# only reports a violation by default. The SRAM model is timed at its pins
# from the SDF, its wires and its own setup and hold checks, which stay
# report-only.
run_timed_simulation = $(RUN_SIMULATION) --threads $(THREADS) --build-threads $(THREADS) \
                       $(foreach top,$(4),--top $(top)) -DUNIT_DELAY= $(addprefix -v ,$(5)) \
                       -sdf max:$(2)=$(1) -tchk_xgen -tchk_report $(3)

# $(call timed_sim_summary,LOG,VIOLATIONS) restates the simulator's
# annotation summary and its violation rows as the plain lines that
# tb/timed_compare.py reads:
#   annotation cells DONE ALL paths DONE ALL wires DONE ALL unresolved N checks DONE ALL errors N clamped N
#   violation_unit UNIT
#   violation TIME INSTANCE CHECK
timed_sim_summary = perl -ne 'print "annotation cells $$1 $$2 paths $$4 $$3 wires $$6 $$5 unresolved $$7 checks $$9 $$8 errors $$11 clamped $$10\n" \
                        if m{^\[sdf\] .*cells (\d+)/(\d+) matched.*IOPATH (\d+) \((\d+) applied\).*INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\).*TIMINGCHECK (\d+) \((\d+) applied\).*negative delays clamped (\d+).*parse errors (\d+)} ; \
                        print "violation_unit $$1\n" if m{^\[tchk\] .*unit (\w+)\)}' $(1) && \
                    perl -F'\t' -lane 'print "violation $$F[0] $$F[1] $$F[3]" if $$. > 1' $(2)
