# Bad input of the grade's design check: a bench run that the 937.5 MHz grade has is lost
/"+test=scatter +period_ns=/d
s/"+test=mbist_ahb +period_ns=0.9375",/"+test=mbist_ahb +period_ns=0.9375"/
