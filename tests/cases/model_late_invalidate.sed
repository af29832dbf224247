#-------------------------------------------------------------------------------
# model_late_invalidate.sed
# Tag stays valid while a fill overwrites its set
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: data: hit reads a bank
s/^\(  EARLY_INVALID *\): true;/\1: false;/
s/^\(  STAGES *\): 2;/\1: 1;/
s/^\(  RESETS *\): 1;/\1: 0;/
