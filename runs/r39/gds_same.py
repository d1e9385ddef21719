import sys, klayout.db as db
a = db.Layout(); a.read(sys.argv[1])
b = db.Layout(); b.read(sys.argv[2])
d = db.LayoutDiff()
same = d.compare(a, b, db.LayoutDiff.Verbose | db.LayoutDiff.NoTextOrientation*0, 0)
print("cells", a.cells(), b.cells(), "same" if same else "DIFFER")
sys.exit(0 if same else 1)
