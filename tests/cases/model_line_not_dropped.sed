#-------------------------------------------------------------------------------
# model_line_not_dropped.sed
# Core reset forgets the line in flight
#-------------------------------------------------------------------------------
# model: fill_link
# expect: beat arrives with no line in flight
s/^\(  DROP_LINE *\): true;/\1: false;/
