# Hand-off views with laypnr

# laypnr writes the views, because only it reads its own database
# (6_final.odb), and it times the checks of the views.
LAYPNR ?= $(shell command -v laypnr)
HANDOFF_TOOL = $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)
