# ECO edits: none. With ECO_TCL naming this file, the ECO stage makes no change and hands the
# routed database on as it is. Run r8 used it: on its layout the stage's timing repair
# stopped with RSZ-0074, and in one try the ECO route then stopped on the router's
# connectivity check, so no repaired database could be made (record "Run r8").
