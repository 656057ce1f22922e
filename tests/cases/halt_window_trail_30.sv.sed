# expect: result differs from the model
# run: +test=settings
s/HALT_LEAD = 298, HALT_TRAIL = 17/HALT_LEAD = 298, HALT_TRAIL = 30/
