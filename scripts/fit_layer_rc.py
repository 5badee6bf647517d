"""Fit each routing layer's wire capacitance per micron from a routed design.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

For every net of more than 20 um, the routed length on each layer is read from the DEF's
NETS section and the net's total capacitance from the SPEF's *D_NET line; a least-squares
fit of capacitance on the per-layer lengths gives pF per um for each layer. The flow's
layer_rc values in flow/vma/setup.tcl were made with it (see there for the run).
"""
import re, sys
import numpy as np
if len(sys.argv) != 3:
    sys.exit(__doc__)
deff, speff = sys.argv[1], sys.argv[2]
layers = ['li1','met1','met2','met3','met4','met5']
lens = {}
# parse NETS section of DEF
with open(deff) as f:
    insec = False; net = None; cur_layer=None; last=None
    buf = ''
    for line in f:
        if line.startswith('NETS '): insec=True; continue
        if not insec: continue
        if line.startswith('END NETS'): break
        buf += line
        if not line.rstrip().endswith(';'): continue
        stmt = buf; buf=''
        m = re.match(r'\s*-\s+(\S+)', stmt)
        if not m: continue
        name = m.group(1)
        L = dict.fromkeys(layers, 0.0)
        # split into routing segments
        for seg in re.split(r'\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER', stmt)[1:]:
            toks = seg.split()
            if not toks: continue
            layer = toks[0]
            if layer not in L: continue
            pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', seg)
            px=py=None
            for x,y in pts:
                x = px if x=='*' else int(x); y = py if y=='*' else int(y)
                if px is not None:
                    L[layer] += (abs(x-px)+abs(y-py))/1000.0
                px,py=x,y
        lens[name]=L
caps={}
with open(speff) as f:
    for line in f:
        if line.startswith('*D_NET'):
            p=line.split(); caps[p[1]]=float(p[2])
# name map in spef
namemap={}
with open(speff) as f:
    inmap=False
    for line in f:
        if line.startswith('*NAME_MAP'): inmap=True; continue
        if inmap:
            if line.startswith('*PORTS') or line.startswith('*D_NET'): break
            p=line.split()
            if len(p)==2: namemap[p[0]]=p[1]
X=[];Y=[]
for k,c in caps.items():
    n = namemap.get(k,k).replace('\\','')
    if n in lens:
        tot=sum(lens[n].values())
        if tot>20:
            X.append([lens[n][l] for l in layers]); Y.append(c)
X=np.array(X);Y=np.array(Y)
if len(Y) < 100:
    sys.exit('only %d nets matched between the DEF and the SPEF' % len(Y))
print('nets',len(Y))
coef,res,rk,sv=np.linalg.lstsq(X,Y,rcond=None)
for l,c in zip(layers,coef): print(l, '%.4e pF/um'%c, 'total um %.0f'%X[:,layers.index(l)].sum())
pred=X@coef
print('ratio median', np.median(Y/pred))
