# expect: middle macro has its pins away from the wider lane region
/fakeram_256x128 + FIXED ( [1-9][0-9]* [0-9]* ) FN ;/s/ FN ;$/ N ;/
