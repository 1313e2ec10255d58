# 1.10 GHz speed grade: the functional core period (ps), the grade's one difference in its constraints.
# Both of the grade's modes read it, since the crossing and reset bounds follow it in shift mode too.
set cnc_core_func_period 909
