# A mode file that reaches the project constraints through the project root, past the run-time copy of its folder,
# so the driving cells and loads of the common file are read as they stand.
source [file join $::env(NPML_ROOT) constraints npml_func.sdc]
