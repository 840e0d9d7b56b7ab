import json, sys
r = json.load(open(sys.argv[1]))
for cp in r['critical_paths']:
    p = cp['path']
    total = sum(seg['delay'] for seg in p)
    print(f"{cp['from']} -> {cp['to']}  {total:.2f} ns")
    for seg in p:
        if seg['type'] in ('clk-to-q', 'logic', 'setup'):
            print(f"    {seg['type']:8} {seg['delay']:5.2f} {seg['to']['cell'][:100]}")
