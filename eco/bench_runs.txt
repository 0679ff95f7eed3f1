# bench runs that the fixes in this folder make pass, run on the recovered design only
+test=weak
