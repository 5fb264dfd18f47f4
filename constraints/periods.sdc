# Core clock period of the functional mode, in ps (the 1.15 GHz grade). The
# mode files and the crossing bound take it from here.
set core_functional_period 869
