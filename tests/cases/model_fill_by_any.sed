#-------------------------------------------------------------------------------
# model_fill_by_any.sed
# Any missing pair may start a fill
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: ownership: the fill in flight
s/^\(  OWNER_FILLS *\): true;/\1: false;/
s/^\(  STAGES *\): 2;/\1: 1;/
s/^\(  RESETS *\): 1;/\1: 0;/
