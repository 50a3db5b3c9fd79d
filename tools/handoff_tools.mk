# ===========================================================================
# handoff_tools.mk  Router command line of the hand-off views
# ===========================================================================

# laypnr, pinned to 4 threads whatever THREADS says
HANDOFF_THREADS ?= 4
HANDOFF_TOOL     = laypnr -exit -no_splash -no_init -threads $(HANDOFF_THREADS)
