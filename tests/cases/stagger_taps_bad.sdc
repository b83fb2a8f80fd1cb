# Stagger lock taps with the slow corner's fine tap changed, for the taps check's bad case

set locked_taps {slow {12 4} typical {32 3} fast {54 5}}
