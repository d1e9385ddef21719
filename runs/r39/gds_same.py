# r39: exit 0 when two GDS files hold equal layouts by KLayout's LayoutDiff, 1 otherwise.
# Usage: $PYTHON_EXE gds_same.py A.gds B.gds
import sys, klayout.db as db
a = db.Layout(); a.read(sys.argv[1])
b = db.Layout(); b.read(sys.argv[2])
d = db.LayoutDiff()
same = d.compare(a, b, db.LayoutDiff.Verbose, 0)
print("cells", a.cells(), b.cells(), "same" if same else "DIFFER")
sys.exit(0 if same else 1)
