# Counts the distinct DRC windows that sign-off drew over several runs of
# "signoff run signoff/ftm.toml --only drc --seed N --out DIR": each argument is
# a DIR/drc folder. A window is placed on the 21 x 29 grid of the die by the
# median centre of its small shapes. Run with the Python that has the klayout module.
import sys, glob, statistics, klayout.db as db
W, H = 206.01/21, 287.28/29
def win(f):
    l = db.Layout(); l.read(f); t = l.top_cell()
    cx, cy = [], []
    for li in l.layer_indexes():
        b = t.dbbox_per_layer(li)
        if b.empty() or b.width() > 60 or b.height() > 60: continue
        cx.append(b.center().x); cy.append(b.center().y)
    return int(statistics.median(cx)//W), int(statistics.median(cy)//H)
seen = {}
for d in sys.argv[1:]:
    s = set(win(f) for f in glob.glob(d + '/window*.gds'))
    print(d, len(s)); seen[d] = s
allw = set().union(*seen.values())
print('union', len(allw), 'of 609', round(100*len(allw)/609, 1))
