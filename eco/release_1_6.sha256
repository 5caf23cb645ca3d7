# Release 1.6's routed top (build/eco/final.def), from make quad-final quad-abstract top-final eco-final
# on the files of commit 5291e6a; the release run on a clean clone rebuilds it with these sums
3904cf698641e1a282e31ceb9d05714a4b48a61e169c87f923b7c03c1011e179  final.def
a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe  final.def COMPONENTS
