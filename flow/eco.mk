# ECO
# The repair on the routed database adds the typical corner, at which sign-off also judges hold.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
