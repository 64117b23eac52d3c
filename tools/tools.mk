# cores and threads, pinned so that runs beside each other keep their share
SYNTH_CPUS ?= 7-14
SYNTH_THREADS ?= 8
PNR_CPUS ?= 7-10
PNR_THREADS ?= 4
TOP_PNR_CPUS ?= 7-14
TOP_PNR_THREADS ?= 8

SYNTH = taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl
PNR = taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
TOP_PNR = taskset -c $(TOP_PNR_CPUS) laypnr -exit -no_splash -threads $(TOP_PNR_THREADS)
IMAGE = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -exit -no_splash -threads $(PNR_THREADS)
EQUIVALENCE = tools/eqcheck.sh
SIGNOFF = signoff
