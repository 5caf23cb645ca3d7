rtl,run,seed,result,seconds,first failing check,known miss
1.2,workload,1,PASS,1.0,"",""
1.2,workload,2,PASS,0.6,"",""
1.2,workload,3,PASS,0.6,"",""
1.2,workload,4,PASS,0.8,"",""
1.2,workload,5,PASS,0.9,"",""
1.2,workload,6,PASS,1.0,"",""
1.2,workload,7,PASS,0.6,"",""
1.2,workload,8,PASS,0.6,"",""
1.2,workload,9,PASS,0.6,"",""
1.2,workload,10,PASS,1.0,"",""
1.2,workload,11,PASS,1.0,"",""
1.2,workload,12,PASS,0.6,"",""
1.2,workload,13,PASS,0.7,"",""
1.2,workload,14,PASS,0.6,"",""
1.2,workload,15,PASS,1.0,"",""
1.2,workload,16,PASS,0.9,"",""
1.2,workload,17,PASS,1.0,"",""
1.2,workload,18,PASS,1.0,"",""
1.2,workload,19,PASS,1.0,"",""
1.2,workload,20,PASS,0.8,"",""
1.2,workload,21,PASS,0.8,"",""
1.2,workload,22,PASS,0.6,"",""
1.2,workload,23,PASS,0.6,"",""
1.2,workload,24,PASS,0.6,"",""
1.2,bpp3,1,PASS,0.4,"",""
1.2,bpp3,2,PASS,0.3,"",""
1.2,bpp3,3,PASS,0.3,"",""
1.2,bpp3,4,PASS,0.3,"",""
1.2,bpp3,5,PASS,0.3,"",""
1.2,bpp3,6,PASS,0.3,"",""
1.2,bpp3,7,PASS,0.3,"",""
1.2,bpp3,8,PASS,0.5,"",""
1.2,bpp3,9,PASS,0.3,"",""
1.2,bpp3,10,PASS,0.3,"",""
1.2,bpp3,11,PASS,0.3,"",""
1.2,bpp3,12,PASS,0.3,"",""
1.2,bpp3,13,PASS,0.4,"",""
1.2,bpp3,14,PASS,0.3,"",""
1.2,bpp3,15,PASS,0.5,"",""
1.2,bpp3,16,PASS,0.3,"",""
1.2,bpp3,17,PASS,0.3,"",""
1.2,bpp3,18,PASS,0.5,"",""
1.2,bpp3,19,PASS,0.3,"",""
1.2,bpp3,20,PASS,0.3,"",""
1.2,bpp3,21,PASS,0.3,"",""
1.2,bpp3,22,PASS,0.4,"",""
1.2,bpp3,23,PASS,0.5,"",""
1.2,bpp3,24,PASS,0.3,"",""
1.2,bpp5,1,PASS,0.5,"",""
1.2,bpp5,2,PASS,0.5,"",""
1.2,bpp5,3,PASS,0.6,"",""
1.2,bpp5,4,PASS,0.8,"",""
1.2,bpp5,5,PASS,0.5,"",""
1.2,bpp5,6,PASS,0.9,"",""
1.2,bpp5,7,PASS,0.7,"",""
1.2,bpp5,8,PASS,0.5,"",""
1.2,bpp5,9,PASS,0.7,"",""
1.2,bpp5,10,PASS,0.9,"",""
1.2,bpp5,11,PASS,0.9,"",""
1.2,bpp5,12,PASS,0.5,"",""
1.2,bpp5,13,PASS,0.5,"",""
1.2,bpp5,14,PASS,0.9,"",""
1.2,bpp5,15,PASS,0.5,"",""
1.2,bpp5,16,PASS,0.5,"",""
1.2,bpp5,17,PASS,0.7,"",""
1.2,bpp5,18,PASS,0.5,"",""
1.2,bpp5,19,PASS,0.5,"",""
1.2,bpp5,20,PASS,0.9,"",""
1.2,bpp5,21,PASS,0.6,"",""
1.2,bpp5,22,PASS,0.6,"",""
1.2,bpp5,23,PASS,0.8,"",""
1.2,bpp5,24,PASS,0.6,"",""
1.2,lowrate,1,PASS,0.6,"",""
1.2,lowrate,2,PASS,0.7,"",""
1.2,lowrate,3,PASS,0.6,"",""
1.2,lowrate,4,PASS,0.6,"",""
1.2,lowrate,5,PASS,0.6,"",""
1.2,lowrate,6,PASS,0.7,"",""
1.2,lowrate,7,PASS,0.6,"",""
1.2,lowrate,8,PASS,0.7,"",""
1.2,lowrate,9,PASS,1.0,"",""
1.2,lowrate,10,PASS,0.6,"",""
1.2,lowrate,11,PASS,0.6,"",""
1.2,lowrate,12,PASS,1.1,"",""
1.2,lowrate,13,PASS,0.9,"",""
1.2,lowrate,14,PASS,0.6,"",""
1.2,lowrate,15,PASS,1.0,"",""
1.2,lowrate,16,PASS,0.7,"",""
1.2,lowrate,17,PASS,0.9,"",""
1.2,lowrate,18,PASS,0.6,"",""
1.2,lowrate,19,PASS,0.7,"",""
1.2,lowrate,20,PASS,1.0,"",""
1.2,lowrate,21,PASS,0.6,"",""
1.2,lowrate,22,PASS,0.8,"",""
1.2,lowrate,23,PASS,0.7,"",""
1.2,lowrate,24,PASS,0.6,"",""
1.2,wraps,1,PASS,1.6,"",""
1.2,wraps,2,PASS,1.4,"",""
1.2,wraps,3,PASS,1.7,"",""
1.2,wraps,4,PASS,1.4,"",""
1.2,wraps,5,PASS,1.4,"",""
1.2,wraps,6,PASS,1.5,"",""
1.2,wraps,7,PASS,1.4,"",""
1.2,wraps,8,PASS,1.5,"",""
1.2,wraps,9,PASS,1.4,"",""
1.2,wraps,10,PASS,1.6,"",""
1.2,wraps,11,PASS,1.6,"",""
1.2,wraps,12,PASS,1.4,"",""
1.2,wraps,13,PASS,1.8,"",""
1.2,wraps,14,PASS,1.5,"",""
1.2,wraps,15,PASS,1.4,"",""
1.2,wraps,16,PASS,1.4,"",""
1.2,wraps,17,PASS,1.4,"",""
1.2,wraps,18,PASS,1.4,"",""
1.2,wraps,19,PASS,2.2,"",""
1.2,wraps,20,PASS,1.3,"",""
1.2,wraps,21,PASS,1.4,"",""
1.2,wraps,22,PASS,1.4,"",""
1.2,wraps,23,PASS,1.7,"",""
1.2,wraps,24,PASS,2.2,"",""
1.2,errors,1,PASS,3.0,"",""
1.2,errors,2,PASS,2.9,"",""
1.2,errors,3,PASS,2.9,"",""
1.2,errors,4,PASS,3.7,"",""
1.2,errors,5,PASS,3.7,"",""
1.2,errors,6,PASS,2.9,"",""
1.2,errors,7,PASS,2.8,"",""
1.2,errors,8,PASS,3.0,"",""
1.2,errors,9,PASS,4.8,"",""
1.2,errors,10,PASS,3.8,"",""
1.2,errors,11,PASS,4.4,"",""
1.2,errors,12,PASS,2.8,"",""
1.2,errors,13,PASS,2.7,"",""
1.2,errors,14,PASS,2.7,"",""
1.2,errors,15,PASS,2.8,"",""
1.2,errors,16,PASS,2.8,"",""
1.2,errors,17,PASS,2.7,"",""
1.2,errors,18,PASS,2.7,"",""
1.2,errors,19,PASS,2.8,"",""
1.2,errors,20,PASS,2.7,"",""
1.2,errors,21,PASS,2.6,"",""
1.2,errors,22,PASS,2.6,"",""
1.2,errors,23,PASS,2.7,"",""
1.2,errors,24,PASS,2.7,"",""
1.2,retrain,1,PASS,1.3,"",""
1.2,retrain,2,PASS,1.2,"",""
1.2,retrain,3,PASS,1.4,"",""
1.2,retrain,4,PASS,1.4,"",""
1.2,retrain,5,PASS,1.3,"",""
1.2,retrain,6,PASS,1.3,"",""
1.2,retrain,7,PASS,1.5,"",""
1.2,retrain,8,PASS,1.9,"",""
1.2,retrain,9,PASS,1.4,"",""
1.2,retrain,10,PASS,1.6,"",""
1.2,retrain,11,PASS,1.5,"",""
1.2,retrain,12,PASS,1.4,"",""
1.2,retrain,13,PASS,1.5,"",""
1.2,retrain,14,PASS,1.5,"",""
1.2,retrain,15,PASS,1.4,"",""
1.2,retrain,16,PASS,1.9,"",""
1.2,retrain,17,PASS,1.3,"",""
1.2,retrain,18,PASS,1.3,"",""
1.2,retrain,19,PASS,1.4,"",""
1.2,retrain,20,PASS,1.3,"",""
1.2,retrain,21,PASS,2.1,"",""
1.2,retrain,22,PASS,1.4,"",""
1.2,retrain,23,PASS,1.8,"",""
1.2,retrain,24,PASS,1.6,"",""
1.2,marker,1,PASS,2.1,"",""
1.2,marker,2,PASS,2.3,"",""
1.2,marker,3,PASS,2.3,"",""
1.2,marker,4,PASS,2.1,"",""
1.2,marker,5,PASS,2.1,"",""
1.2,marker,6,PASS,3.3,"",""
1.2,marker,7,PASS,2.1,"",""
1.2,marker,8,PASS,3.5,"",""
1.2,marker,9,PASS,2.2,"",""
1.2,marker,10,PASS,2.2,"",""
1.2,marker,11,PASS,2.2,"",""
1.2,marker,12,PASS,2.2,"",""
1.2,marker,13,PASS,2.6,"",""
1.2,marker,14,PASS,2.2,"",""
1.2,marker,15,PASS,2.1,"",""
1.2,marker,16,PASS,2.4,"",""
1.2,marker,17,PASS,2.2,"",""
1.2,marker,18,PASS,2.3,"",""
1.2,marker,19,PASS,2.5,"",""
1.2,marker,20,PASS,2.2,"",""
1.2,marker,21,PASS,2.1,"",""
1.2,marker,22,PASS,2.1,"",""
1.2,marker,23,PASS,2.5,"",""
1.2,marker,24,PASS,2.2,"",""
1.2,axi,1,PASS,1.0,"",""
1.2,axi,2,PASS,0.6,"",""
1.2,axi,3,PASS,0.8,"",""
1.2,axi,4,PASS,0.7,"",""
1.2,axi,5,PASS,0.6,"",""
1.2,axi,6,PASS,0.6,"",""
1.2,axi,7,PASS,0.8,"",""
1.2,axi,8,PASS,0.6,"",""
1.2,axi,9,PASS,0.9,"",""
1.2,axi,10,PASS,0.6,"",""
1.2,axi,11,PASS,0.6,"",""
1.2,axi,12,PASS,0.6,"",""
1.2,axi,13,PASS,0.6,"",""
1.2,axi,14,PASS,0.9,"",""
1.2,axi,15,PASS,0.7,"",""
1.2,axi,16,PASS,0.6,"",""
1.2,axi,17,PASS,0.6,"",""
1.2,axi,18,PASS,0.6,"",""
1.2,axi,19,PASS,0.6,"",""
1.2,axi,20,PASS,0.6,"",""
1.2,axi,21,PASS,0.7,"",""
1.2,axi,22,PASS,0.6,"",""
1.2,axi,23,PASS,0.6,"",""
1.2,axi,24,PASS,0.7,"",""
1.2,resets,1,PASS,0.7,"",""
1.2,resets,2,PASS,0.5,"",""
1.2,resets,3,PASS,0.5,"",""
1.2,resets,4,PASS,0.6,"",""
1.2,resets,5,PASS,0.7,"",""
1.2,resets,6,PASS,0.5,"",""
1.2,resets,7,PASS,0.5,"",""
1.2,resets,8,PASS,0.5,"",""
1.2,resets,9,PASS,0.6,"",""
1.2,resets,10,PASS,0.5,"",""
1.2,resets,11,PASS,0.5,"",""
1.2,resets,12,PASS,0.7,"",""
1.2,resets,13,PASS,0.5,"",""
1.2,resets,14,PASS,0.5,"",""
1.2,resets,15,PASS,0.8,"",""
1.2,resets,16,PASS,0.5,"",""
1.2,resets,17,PASS,0.5,"",""
1.2,resets,18,PASS,0.6,"",""
1.2,resets,19,PASS,0.7,"",""
1.2,resets,20,PASS,0.5,"",""
1.2,resets,21,PASS,0.5,"",""
1.2,resets,22,PASS,0.5,"",""
1.2,resets,23,PASS,0.5,"",""
1.2,resets,24,PASS,0.5,"",""
1.2,cfgreset,1,PASS,2.9,"",""
1.2,cfgreset,2,PASS,2.9,"",""
1.2,cfgreset,3,PASS,3.0,"",""
1.2,cfgreset,4,PASS,2.8,"",""
1.2,cfgreset,5,PASS,2.7,"",""
1.2,cfgreset,6,PASS,2.6,"",""
1.2,cfgreset,7,PASS,2.7,"",""
1.2,cfgreset,8,PASS,2.7,"",""
1.2,cfgreset,9,PASS,2.7,"",""
1.2,cfgreset,10,PASS,2.7,"",""
1.2,cfgreset,11,PASS,2.7,"",""
1.2,cfgreset,12,PASS,2.7,"",""
1.2,cfgreset,13,PASS,2.7,"",""
1.2,cfgreset,14,PASS,2.6,"",""
1.2,cfgreset,15,PASS,2.7,"",""
1.2,cfgreset,16,PASS,2.7,"",""
1.2,cfgreset,17,PASS,2.7,"",""
1.2,cfgreset,18,PASS,2.6,"",""
1.2,cfgreset,19,PASS,2.8,"",""
1.2,cfgreset,20,PASS,2.7,"",""
1.2,cfgreset,21,PASS,2.8,"",""
1.2,cfgreset,22,PASS,2.8,"",""
1.2,cfgreset,23,PASS,2.7,"",""
1.2,cfgreset,24,PASS,2.8,"",""
1.2,buffers,1,PASS,2.0,"",""
1.2,buffers,2,PASS,2.0,"",""
1.2,buffers,3,PASS,1.9,"",""
1.2,buffers,4,PASS,2.0,"",""
1.2,buffers,5,PASS,2.3,"",""
1.2,buffers,6,PASS,2.0,"",""
1.2,buffers,7,PASS,2.0,"",""
1.2,buffers,8,PASS,2.0,"",""
1.2,buffers,9,PASS,1.9,"",""
1.2,buffers,10,PASS,2.0,"",""
1.2,buffers,11,PASS,2.0,"",""
1.2,buffers,12,PASS,2.0,"",""
1.2,buffers,13,PASS,2.0,"",""
1.2,buffers,14,PASS,2.0,"",""
1.2,buffers,15,PASS,1.9,"",""
1.2,buffers,16,PASS,2.0,"",""
1.2,buffers,17,PASS,2.0,"",""
1.2,buffers,18,PASS,2.0,"",""
1.2,buffers,19,PASS,2.0,"",""
1.2,buffers,20,PASS,2.0,"",""
1.2,buffers,21,PASS,2.1,"",""
1.2,buffers,22,PASS,2.1,"",""
1.2,buffers,23,PASS,2.1,"",""
1.2,buffers,24,PASS,2.1,"",""
1.3,workload,1,PASS,1.0,"",""
1.3,workload,2,PASS,0.7,"",""
1.3,workload,3,PASS,0.9,"",""
1.3,workload,4,PASS,0.6,"",""
1.3,workload,5,PASS,0.6,"",""
1.3,workload,6,PASS,0.8,"",""
1.3,workload,7,PASS,0.5,"",""
1.3,workload,8,PASS,0.5,"",""
1.3,workload,9,PASS,0.6,"",""
1.3,workload,10,PASS,0.5,"",""
1.3,workload,11,PASS,0.5,"",""
1.3,workload,12,PASS,0.6,"",""
1.3,workload,13,PASS,0.5,"",""
1.3,workload,14,PASS,0.5,"",""
1.3,workload,15,PASS,0.6,"",""
1.3,workload,16,PASS,0.5,"",""
1.3,workload,17,PASS,0.6,"",""
1.3,workload,18,PASS,0.5,"",""
1.3,workload,19,PASS,0.6,"",""
1.3,workload,20,PASS,0.5,"",""
1.3,workload,21,PASS,0.6,"",""
1.3,workload,22,PASS,0.5,"",""
1.3,workload,23,PASS,0.5,"",""
1.3,workload,24,PASS,0.8,"",""
1.3,bpp3,1,PASS,0.3,"",""
1.3,bpp3,2,PASS,0.3,"",""
1.3,bpp3,3,PASS,0.3,"",""
1.3,bpp3,4,PASS,0.3,"",""
1.3,bpp3,5,PASS,0.3,"",""
1.3,bpp3,6,PASS,0.3,"",""
1.3,bpp3,7,PASS,0.3,"",""
1.3,bpp3,8,PASS,0.3,"",""
1.3,bpp3,9,PASS,0.3,"",""
1.3,bpp3,10,PASS,0.3,"",""
1.3,bpp3,11,PASS,0.4,"",""
1.3,bpp3,12,PASS,0.3,"",""
1.3,bpp3,13,PASS,0.3,"",""
1.3,bpp3,14,PASS,0.3,"",""
1.3,bpp3,15,PASS,0.3,"",""
1.3,bpp3,16,PASS,0.3,"",""
1.3,bpp3,17,PASS,0.3,"",""
1.3,bpp3,18,PASS,0.3,"",""
1.3,bpp3,19,PASS,0.3,"",""
1.3,bpp3,20,PASS,0.3,"",""
1.3,bpp3,21,PASS,0.3,"",""
1.3,bpp3,22,PASS,0.3,"",""
1.3,bpp3,23,PASS,0.3,"",""
1.3,bpp3,24,PASS,0.3,"",""
1.3,bpp5,1,PASS,0.5,"",""
1.3,bpp5,2,PASS,0.5,"",""
1.3,bpp5,3,PASS,0.5,"",""
1.3,bpp5,4,PASS,0.5,"",""
1.3,bpp5,5,PASS,0.6,"",""
1.3,bpp5,6,PASS,0.5,"",""
1.3,bpp5,7,PASS,0.5,"",""
1.3,bpp5,8,PASS,0.5,"",""
1.3,bpp5,9,PASS,0.5,"",""
1.3,bpp5,10,PASS,0.9,"",""
1.3,bpp5,11,PASS,0.6,"",""
1.3,bpp5,12,PASS,0.5,"",""
1.3,bpp5,13,PASS,0.7,"",""
1.3,bpp5,14,PASS,0.5,"",""
1.3,bpp5,15,PASS,0.5,"",""
1.3,bpp5,16,PASS,0.5,"",""
1.3,bpp5,17,PASS,0.5,"",""
1.3,bpp5,18,PASS,0.6,"",""
1.3,bpp5,19,PASS,0.7,"",""
1.3,bpp5,20,PASS,0.9,"",""
1.3,bpp5,21,PASS,0.5,"",""
1.3,bpp5,22,PASS,0.6,"",""
1.3,bpp5,23,PASS,0.5,"",""
1.3,bpp5,24,PASS,0.6,"",""
1.3,lowrate,1,PASS,0.8,"",""
1.3,lowrate,2,PASS,1.0,"",""
1.3,lowrate,3,PASS,0.9,"",""
1.3,lowrate,4,PASS,0.9,"",""
1.3,lowrate,5,PASS,0.8,"",""
1.3,lowrate,6,PASS,0.7,"",""
1.3,lowrate,7,PASS,0.7,"",""
1.3,lowrate,8,PASS,0.7,"",""
1.3,lowrate,9,PASS,0.7,"",""
1.3,lowrate,10,PASS,0.9,"",""
1.3,lowrate,11,PASS,1.1,"",""
1.3,lowrate,12,PASS,0.7,"",""
1.3,lowrate,13,PASS,0.9,"",""
1.3,lowrate,14,PASS,0.7,"",""
1.3,lowrate,15,PASS,0.7,"",""
1.3,lowrate,16,PASS,0.7,"",""
1.3,lowrate,17,PASS,0.7,"",""
1.3,lowrate,18,PASS,0.7,"",""
1.3,lowrate,19,PASS,0.7,"",""
1.3,lowrate,20,PASS,0.7,"",""
1.3,lowrate,21,PASS,0.7,"",""
1.3,lowrate,22,PASS,0.7,"",""
1.3,lowrate,23,PASS,0.7,"",""
1.3,lowrate,24,PASS,0.9,"",""
1.3,wraps,1,PASS,1.5,"",""
1.3,wraps,2,PASS,1.4,"",""
1.3,wraps,3,PASS,1.4,"",""
1.3,wraps,4,PASS,1.4,"",""
1.3,wraps,5,PASS,1.4,"",""
1.3,wraps,6,PASS,1.6,"",""
1.3,wraps,7,PASS,1.4,"",""
1.3,wraps,8,PASS,1.6,"",""
1.3,wraps,9,PASS,1.5,"",""
1.3,wraps,10,PASS,1.6,"",""
1.3,wraps,11,PASS,1.4,"",""
1.3,wraps,12,PASS,1.4,"",""
1.3,wraps,13,PASS,1.4,"",""
1.3,wraps,14,PASS,1.6,"",""
1.3,wraps,15,PASS,1.8,"",""
1.3,wraps,16,PASS,1.3,"",""
1.3,wraps,17,PASS,1.3,"",""
1.3,wraps,18,PASS,1.4,"",""
1.3,wraps,19,PASS,1.3,"",""
1.3,wraps,20,PASS,1.6,"",""
1.3,wraps,21,PASS,1.6,"",""
1.3,wraps,22,PASS,1.4,"",""
1.3,wraps,23,PASS,1.4,"",""
1.3,wraps,24,PASS,1.4,"",""
1.3,errors,1,PASS,3.4,"",""
1.3,errors,2,PASS,2.8,"",""
1.3,errors,3,PASS,2.7,"",""
1.3,errors,4,PASS,2.7,"",""
1.3,errors,5,PASS,2.8,"",""
1.3,errors,6,PASS,2.8,"",""
1.3,errors,7,PASS,2.6,"",""
1.3,errors,8,PASS,2.7,"",""
1.3,errors,9,PASS,2.8,"",""
1.3,errors,10,PASS,2.7,"",""
1.3,errors,11,PASS,2.7,"",""
1.3,errors,12,PASS,2.8,"",""
1.3,errors,13,PASS,2.7,"",""
1.3,errors,14,PASS,2.6,"",""
1.3,errors,15,PASS,2.7,"",""
1.3,errors,16,PASS,2.7,"",""
1.3,errors,17,PASS,2.7,"",""
1.3,errors,18,PASS,2.7,"",""
1.3,errors,19,PASS,2.7,"",""
1.3,errors,20,PASS,2.6,"",""
1.3,errors,21,PASS,2.7,"",""
1.3,errors,22,PASS,2.7,"",""
1.3,errors,23,PASS,2.7,"",""
1.3,errors,24,PASS,2.8,"",""
1.3,retrain,1,PASS,2.1,"",""
1.3,retrain,2,PASS,2.0,"",""
1.3,retrain,3,PASS,2.0,"",""
1.3,retrain,4,PASS,2.0,"",""
1.3,retrain,5,PASS,2.0,"",""
1.3,retrain,6,PASS,2.2,"",""
1.3,retrain,7,PASS,2.0,"",""
1.3,retrain,8,PASS,2.0,"",""
1.3,retrain,9,PASS,2.0,"",""
1.3,retrain,10,PASS,2.1,"",""
1.3,retrain,11,PASS,2.0,"",""
1.3,retrain,12,PASS,2.2,"",""
1.3,retrain,13,PASS,2.1,"",""
1.3,retrain,14,PASS,2.0,"",""
1.3,retrain,15,PASS,2.0,"",""
1.3,retrain,16,PASS,2.1,"",""
1.3,retrain,17,PASS,2.1,"",""
1.3,retrain,18,PASS,2.1,"",""
1.3,retrain,19,PASS,2.1,"",""
1.3,retrain,20,PASS,2.1,"",""
1.3,retrain,21,PASS,2.3,"",""
1.3,retrain,22,PASS,2.1,"",""
1.3,retrain,23,PASS,2.2,"",""
1.3,retrain,24,PASS,2.3,"",""
1.3,marker,1,PASS,2.2,"",""
1.3,marker,2,PASS,2.1,"",""
1.3,marker,3,PASS,2.2,"",""
1.3,marker,4,PASS,2.1,"",""
1.3,marker,5,PASS,2.1,"",""
1.3,marker,6,PASS,2.2,"",""
1.3,marker,7,PASS,2.4,"",""
1.3,marker,8,PASS,2.5,"",""
1.3,marker,9,PASS,2.3,"",""
1.3,marker,10,PASS,2.2,"",""
1.3,marker,11,PASS,2.9,"",""
1.3,marker,12,PASS,2.1,"",""
1.3,marker,13,PASS,2.4,"",""
1.3,marker,14,PASS,2.0,"",""
1.3,marker,15,PASS,2.0,"",""
1.3,marker,16,PASS,2.3,"",""
1.3,marker,17,PASS,2.1,"",""
1.3,marker,18,PASS,2.4,"",""
1.3,marker,19,PASS,2.3,"",""
1.3,marker,20,PASS,2.3,"",""
1.3,marker,21,PASS,2.4,"",""
1.3,marker,22,PASS,2.2,"",""
1.3,marker,23,PASS,2.1,"",""
1.3,marker,24,PASS,2.5,"",""
1.3,axi,1,PASS,1.1,"",""
1.3,axi,2,PASS,0.9,"",""
1.3,axi,3,PASS,0.7,"",""
1.3,axi,4,PASS,0.7,"",""
1.3,axi,5,PASS,1.1,"",""
1.3,axi,6,PASS,1.2,"",""
1.3,axi,7,PASS,0.8,"",""
1.3,axi,8,PASS,0.7,"",""
1.3,axi,9,PASS,0.8,"",""
1.3,axi,10,PASS,0.7,"",""
1.3,axi,11,PASS,0.7,"",""
1.3,axi,12,PASS,1.1,"",""
1.3,axi,13,PASS,1.0,"",""
1.3,axi,14,PASS,0.8,"",""
1.3,axi,15,PASS,1.1,"",""
1.3,axi,16,PASS,0.6,"",""
1.3,axi,17,PASS,0.6,"",""
1.3,axi,18,PASS,0.9,"",""
1.3,axi,19,PASS,1.1,"",""
1.3,axi,20,PASS,0.6,"",""
1.3,axi,21,PASS,0.7,"",""
1.3,axi,22,PASS,0.6,"",""
1.3,axi,23,PASS,0.8,"",""
1.3,axi,24,PASS,0.6,"",""
1.3,resets,1,PASS,1.4,"",""
1.3,resets,2,PASS,0.9,"",""
1.3,resets,3,PASS,1.5,"",""
1.3,resets,4,PASS,1.0,"",""
1.3,resets,5,PASS,0.9,"",""
1.3,resets,6,PASS,1.5,"",""
1.3,resets,7,PASS,0.9,"",""
1.3,resets,8,PASS,1.4,"",""
1.3,resets,9,PASS,1.3,"",""
1.3,resets,10,PASS,0.9,"",""
1.3,resets,11,PASS,1.6,"",""
1.3,resets,12,PASS,0.9,"",""
1.3,resets,13,PASS,1.2,"",""
1.3,resets,14,PASS,0.9,"",""
1.3,resets,15,PASS,0.9,"",""
1.3,resets,16,PASS,0.9,"",""
1.3,resets,17,PASS,0.9,"",""
1.3,resets,18,PASS,1.2,"",""
1.3,resets,19,PASS,1.2,"",""
1.3,resets,20,PASS,1.6,"",""
1.3,resets,21,PASS,1.7,"",""
1.3,resets,22,PASS,0.9,"",""
1.3,resets,23,PASS,1.1,"",""
1.3,resets,24,PASS,0.9,"",""
1.3,cfgreset,1,PASS,3.9,"",""
1.3,cfgreset,2,PASS,5.8,"",""
1.3,cfgreset,3,PASS,3.0,"",""
1.3,cfgreset,4,PASS,3.8,"",""
1.3,cfgreset,5,PASS,4.0,"",""
1.3,cfgreset,6,PASS,3.7,"",""
1.3,cfgreset,7,PASS,4.7,"",""
1.3,cfgreset,8,PASS,3.4,"",""
1.3,cfgreset,9,PASS,3.4,"",""
1.3,cfgreset,10,PASS,3.0,"",""
1.3,cfgreset,11,PASS,2.8,"",""
1.3,cfgreset,12,PASS,2.8,"",""
1.3,cfgreset,13,PASS,2.8,"",""
1.3,cfgreset,14,PASS,2.8,"",""
1.3,cfgreset,15,PASS,2.9,"",""
1.3,cfgreset,16,PASS,3.0,"",""
1.3,cfgreset,17,PASS,2.9,"",""
1.3,cfgreset,18,PASS,2.9,"",""
1.3,cfgreset,19,PASS,3.5,"",""
1.3,cfgreset,20,PASS,3.1,"",""
1.3,cfgreset,21,PASS,3.3,"",""
1.3,cfgreset,22,PASS,3.3,"",""
1.3,cfgreset,23,PASS,2.8,"",""
1.3,cfgreset,24,PASS,2.9,"",""
1.3,buffers,1,PASS,2.2,"",""
1.3,buffers,2,PASS,2.1,"",""
1.3,buffers,3,PASS,3.7,"",""
1.3,buffers,4,PASS,2.2,"",""
1.3,buffers,5,PASS,2.8,"",""
1.3,buffers,6,PASS,2.1,"",""
1.3,buffers,7,PASS,2.3,"",""
1.3,buffers,8,PASS,2.0,"",""
1.3,buffers,9,PASS,2.2,"",""
1.3,buffers,10,PASS,2.3,"",""
1.3,buffers,11,PASS,2.1,"",""
1.3,buffers,12,PASS,2.0,"",""
1.3,buffers,13,PASS,2.1,"",""
1.3,buffers,14,PASS,2.2,"",""
1.3,buffers,15,PASS,2.2,"",""
1.3,buffers,16,PASS,2.2,"",""
1.3,buffers,17,PASS,2.9,"",""
1.3,buffers,18,PASS,2.4,"",""
1.3,buffers,19,PASS,2.0,"",""
1.3,buffers,20,PASS,2.3,"",""
1.3,buffers,21,PASS,2.0,"",""
1.3,buffers,22,PASS,2.6,"",""
1.3,buffers,23,PASS,2.1,"",""
1.3,buffers,24,PASS,2.1,"",""
