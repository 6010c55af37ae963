# Flow settings other than those that sized the outline at RTL freeze: a utilization of 55%, and
# the die height that release 2.1's synthesis would size at 53%
s/^export CTE_UTILIZATION .*/export CTE_UTILIZATION   = 55/
s/^export CTE_DIE_HEIGHT .*/export CTE_DIE_HEIGHT    = 97.20/
