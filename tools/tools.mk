# Tools of the flow and how they are called. Only this folder names them.

# Synthesis: gatesyn runs the Tcl script with the build folder as its argument.
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(LOGS)/synth.run.json tools/synth.tcl

# Place and route: laypnr runs OpenROAD's Tcl. Eight threads, pinned to the first eight cores.
PNR ?= laypnr
PNR_CPUS ?= 0-7
PNR_RUN = taskset -c $(PNR_CPUS) $(PNR) -exit

# Pictures: OpenROAD's viewer, drawn off screen from a stage's DEF.
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit

# Hand-off SDCs and the checks of the views: OpenSTA, the sign-off's own timer, on the router's cores. laypnr
# read the port budgets and the timing model's bus pins otherwise than sign-off does (README.rst).
TIMER ?= sta
TIMER_RUN = taskset -c $(PNR_CPUS) $(TIMER) -no_init -exit

# Workload activity for the power estimate: poppy runs a bench test on the RTL and writes SAIF, on the router's
# cores.
ACTIVITY_SIM = taskset -c $(PNR_CPUS) tools/activity_sim.sh

# Equivalence: eqcheck proves the final netlist against gatesyn's reference of the RTL, on the router's cores.
EQUIV_RUN = taskset -c $(PNR_CPUS) tools/equiv.sh

# Sign-off
SIGNOFF ?= signoff
