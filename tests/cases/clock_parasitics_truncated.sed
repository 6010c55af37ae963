# Parasitics cut short inside the net of clknet_leaf_10__011392_ (*52768), as a write that stopped early leaves them
/^\*D_NET \*52768 /,/^\*RES$/{
/^\*RES$/q
}
