# Place and route: laypnr, which takes OpenROAD's commands and Tcl.
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
