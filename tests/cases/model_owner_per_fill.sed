#-------------------------------------------------------------------------------
# model_owner_per_fill.sed
# Ownership passed on after every fill
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: livelock: owner still incomplete
s/^\(  HOLD_OWNER *\): true;/\1: false;/
s/^\(  STAGES *\): 2;/\1: 1;/
s/^\(  RESETS *\): 1;/\1: 0;/
