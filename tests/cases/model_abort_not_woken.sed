#-------------------------------------------------------------------------------
# model_abort_not_woken.sed
# Memory reset abandons a fill with no wake
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: liveness property
s/^\(  WAKE_ON_ABORT *\): true;/\1: false;/
s/^\(  STAGES *\): 2;/\1: 1;/
