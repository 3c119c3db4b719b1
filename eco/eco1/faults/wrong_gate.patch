deliberate test bug: the last gate of the patch is an o21ai in place of the a21oi

--- a/scripts/eco_patch.py
+++ b/scripts/eco_patch.py
@@ -226,7 +226,7 @@
         # NOT (a & b | NOT q): a21oi after an inverter on the register
         inverted = new_net('inv')
         gates.append(('inv', {'A': feedback}, inverted))
-        gates.append(('a21oi', {'A1': terms[0][0], 'A2': terms[1][0], 'B1': inverted}, gated))
+        gates.append(('o21ai', {'A1': terms[0][0], 'A2': terms[1][0], 'B1': inverted}, gated))
         return gates, gated
     if len(terms) == 2:
         negative = [t for t in terms if not t[1]][0]
