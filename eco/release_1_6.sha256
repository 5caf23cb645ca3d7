# Release 1.6's routed top (build/eco/final.def), from make quad-final quad-abstract top-final eco-final
# on the files of commit ba3d1c4 (release 1.3's ECO rebuilt, then the mend's patch on its routed top)
88cf8a99e7f62f7bab75524bc73dc22cabe3f286698c4da8c76303b75db82f27  final.def
a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe  final.def COMPONENTS
