# MARGINS
set setup_margin 10   ;# ps, which hold repair keeps too

# END REPORTS
# {from pins, to pins} pairs whose paths are listed at the end of the stage
set end_reports {}
