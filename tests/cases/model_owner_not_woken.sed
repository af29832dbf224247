#-------------------------------------------------------------------------------
# model_owner_not_woken.sed
# Handover leaves a parked owner asleep
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: liveness property
s/^\(  WAKE_ON_HANDOVER *\): true;/\1: false;/
s/^\(  STAGES *\): 2;/\1: 1;/
s/^\(  RESETS *\): 1;/\1: 0;/
