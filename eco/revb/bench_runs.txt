# bench runs that revision B's patched copy adds to the product's design file
+test=revision
+test=cand_status
