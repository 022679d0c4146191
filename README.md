# Lacombe-TVA

Lacombe-TVA is the token-tree verification attention unit of one attention core of an
LLM serving accelerator. For one 128-dim head it attends every node of a speculative
draft tree over its own ancestors, merges the result with the prefix-cache partial and
returns the longest accepted path. It is one hard macro in ASAP7, closed at 943 ps at
the slow corner. The design is specified in `doc/plan.rst` and `doc/interface.rst`.

## Tests

The checks of every landing run from the project's root:

```
make test
```

It runs the sign-off command's lock, design and bench checks on the tile and the top,
takes the tile through synthesis and global placement, checks the placed tile against
its floorplan and scan targets, proves the placed netlist equal to the RTL, and holds
the constraints of both levels to their limits (`signoff run --early`). It ends with a
line `N passed, M failed`. The tools that run each step are listed in `tools/README.rst`.
