# Release 1.3's routed top (build/eco/final.def), from a clean build of its commit e98b102
# with make quad-final quad-abstract top-final eco-final, before any script changed
40863b7ca0c26576dad5b27fd4eaf6d8dfa40129d418e60a322e8534f6b90fc7  final.def
a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe  final.def COMPONENTS
