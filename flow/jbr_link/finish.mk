# jbr_link final report, GDS and hand-off views

# Views are written one corner a session. Every corner's parasitics come from
# the platform's extraction rules (RCX_RULES), with the kit's via resistances
# and the corner's capacitance scale, as sign-off extracts (extract.tcl). The
# kit's Magic rule files give 2.7 times the capacitance on this layout (coupling
# on Metal3 at minimum spacing of 0.45 fF/um against 0.12), so they are not used.
export LINK_VIEWS_DIR = $(PROJECT_ROOT)/build/flow_link/views
